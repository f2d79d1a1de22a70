BUILD ?= build

MAC_BUILD := $(BUILD)/mac
MAC_RTL   := rtl/mac/mac_crc_pkg.sv rtl/mac/mac_rx.sv
MAC_TB    := sim/ecp5/IDDRX1F.v tb/mac/tb_mac_rx.sv
MAC_CASES := $(sort $(wildcard tests/cases/mac/*.args))

MAC_FIFO  := $(sort $(wildcard rtl/lib/*.sv))

MAC_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal --timescale 1ns/1ps --top-module tb_mac_rx \
	-CFLAGS -O2 --x-assign unique --x-initial unique

.PHONY: mac-test mac-lint mac-synth mac-seeds mac-mutant

$(MAC_BUILD)/sim/Vtb_mac_rx: $(MAC_RTL) $(MAC_TB) $(MAC_FIFO) mk/mac.mk
	@test -f rtl/lib/cdc_frame_fifo.sv || { echo "mac: rtl/lib/cdc_frame_fifo.sv is missing"; exit 1; }
	@mkdir -p $(MAC_BUILD)
	verilator $(MAC_VERILATOR_FLAGS) --Mdir $(MAC_BUILD)/sim $(MAC_FIFO) $(MAC_RTL) $(MAC_TB) > $(MAC_BUILD)/verilate.log 2>&1 \
		|| { tail -30 $(MAC_BUILD)/verilate.log; exit 1; }

mac-test: $(MAC_BUILD)/sim/Vtb_mac_rx
	@test -n "$(MAC_CASES)" || { echo "mac: no test cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(MAC_CASES); do \
		name=$$(basename $$case .args); \
		if $(MAC_BUILD)/sim/Vtb_mac_rx +verilator+seed+1 $$(cat $$case) > $(MAC_BUILD)/$$name.log 2>&1 \
			&& grep -q '^PASS' $(MAC_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; tail -25 $(MAC_BUILD)/$$name.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

mac-lint:
	@mkdir -p $(MAC_BUILD)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module mac_rx $(MAC_FIFO) $(MAC_RTL) sim/ecp5/IDDRX1F.v
	iverilog -g2012 -o $(MAC_BUILD)/icarus.vvp -s mac_rx $(MAC_FIFO) $(MAC_RTL) sim/ecp5/IDDRX1F.v

# Planted faults, each of which the testbench must catch.
MAC_MUTANTS := crc_poly class_compare watermark reset_abandon max_frame runt_limit

mac-mutant:
	@passed=0; failed=0; \
	for mutant in $(MAC_MUTANTS); do \
		dir=$(MAC_BUILD)/mutant_$$mutant; rm -rf $$dir; mkdir -p $$dir; \
		cp $(MAC_RTL) $$dir/; \
		case $$mutant in \
			crc_poly)      sed -i "s/32'hEDB8_8320/32'hEDB8_8321/" $$dir/mac_crc_pkg.sv ;; \
			class_compare) sed -i 's/rx_byte\[7:5\] >= express_pcp_min/rx_byte[7:5] > express_pcp_min/' $$dir/mac_rx.sv ;; \
			watermark)     sed -i 's/free_words > fifo_xon_words/free_words >= fifo_xon_words/' $$dir/mac_rx.sv ;; \
			reset_abandon) sed -i 's/if (fifo_in_reset) begin/if (1'"'"'b0) begin/' $$dir/mac_rx.sv ;; \
			max_frame)     sed -i "s/MAX_FRAME     = 11'd1522/MAX_FRAME     = 11'd1521/" $$dir/mac_rx.sv ;; \
			runt_limit)    sed -i 's/runt         <= byte_count < MIN_FRAME - 11.d1;/runt         <= byte_count < MIN_FRAME;/' $$dir/mac_rx.sv ;; \
		esac; \
		if cmp -s $$dir/mac_rx.sv rtl/mac/mac_rx.sv && cmp -s $$dir/mac_crc_pkg.sv rtl/mac/mac_crc_pkg.sv; then \
			echo "mutant $$mutant: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(MAC_VERILATOR_FLAGS) --Mdir $$dir/sim $(MAC_FIFO) $$dir/mac_crc_pkg.sv $$dir/mac_rx.sv $(MAC_TB) > $$dir/verilate.log 2>&1 \
			|| { echo "mutant $$mutant: build failed"; failed=$$((failed + 1)); continue; }; \
		if $$dir/sim/Vtb_mac_rx $$(cat tests/cases/mac/resets.args) > $$dir/run.log 2>&1; then \
			echo "mutant $$mutant: not caught"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$mutant: caught"; grep -m 3 ERROR $$dir/run.log; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# nextpnr's out-of-context mode rejects IDDRX1F, whose D input must come from a
# real I/O, so the timing run uses a flip-flop stand-in for the primitive.
# rxc must reach MAC_RXC_MIN on seed 1, above the 167 MHz target, to leave room for
# placement in the full device.
MAC_SEED     ?= 1
MAC_RXC_MIN  ?= 170
MAC_SEEDS    := 2 3 4
MAC_SEED_MIN ?= 167

mac_rxc_fmax = sed -nE "s/.*Max frequency for clock +'rxc': ([0-9.]+) MHz.*/\1/p" $(1) | tail -n 1 || true

mac-synth: $(MAC_RTL) $(MAC_FIFO)
	mkdir -p $(MAC_BUILD)/synth
	yosys -q -l $(MAC_BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang $(MAC_FIFO) $(MAC_RTL) --top mac_rx; synth_ecp5 -top mac_rx; tee -q -o $(MAC_BUILD)/synth/stat.txt stat"
	yosys -q -l $(MAC_BUILD)/synth/yosys_ooc.log -p "read_slang $(MAC_FIFO) $(MAC_RTL) tb/mac/iddrx1f_fabric.sv --top mac_rx; \
		synth_ecp5 -top mac_rx -json $(MAC_BUILD)/synth/mac_rx_ooc.json"
	printf 'ctx.addClock("rxc", 167)\nctx.addClock("clk_q", 111)\n' > $(MAC_BUILD)/synth/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --json $(MAC_BUILD)/synth/mac_rx_ooc.json \
		--freq 167 --pre-pack $(MAC_BUILD)/synth/clocks.py --seed $(MAC_SEED) --log $(MAC_BUILD)/synth/nextpnr.log > /dev/null 2>&1 \
		&& status=0 || status=$$?; \
		grep -E 'CCU2C|DP16KD|LUT4|TRELLIS_FF|PFUMX|L6MUX21|IDDRX1F' $(MAC_BUILD)/synth/stat.txt; \
		grep -A30 'Device utilisation' $(MAC_BUILD)/synth/nextpnr.log | grep -E '(TRELLIS_COMB|TRELLIS_FF|DP16KD):'; \
		grep -E '^(Info|ERROR): Max frequency' $(MAC_BUILD)/synth/nextpnr.log | tail -2; \
		test $$status -eq 0 || exit $$status; \
		fmax=$$($(call mac_rxc_fmax,$(MAC_BUILD)/synth/nextpnr.log)); \
		test -n "$$fmax" || { echo "mac-synth: no rxc figure in the nextpnr log"; exit 1; }; \
		awk -v fmax="$$fmax" -v limit=$(MAC_RXC_MIN) 'BEGIN { exit !(fmax >= limit) }' \
			|| { echo "mac-synth: rxc reaches $$fmax MHz, below $(MAC_RXC_MIN) MHz"; exit 1; }

# Other seeds of the same netlist, at least two of which must meet MAC_SEED_MIN on rxc.
mac-seeds: mac-synth
	@for seed in $(MAC_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --json $(MAC_BUILD)/synth/mac_rx_ooc.json \
			--freq 167 --pre-pack $(MAC_BUILD)/synth/clocks.py --seed $$seed \
			--log $(MAC_BUILD)/synth/nextpnr_seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait; \
	met=0; \
	for seed in $(MAC_SEEDS); do \
		fmax=$$($(call mac_rxc_fmax,$(MAC_BUILD)/synth/nextpnr_seed$$seed.log)); \
		echo "seed $$seed: rxc $${fmax:-no figure} MHz"; \
		if test -n "$$fmax" && awk -v fmax="$$fmax" -v limit=$(MAC_SEED_MIN) 'BEGIN { exit !(fmax >= limit) }'; then met=$$((met + 1)); fi; \
	done; \
	echo "$$met of $(words $(MAC_SEEDS)) seeds meet $(MAC_SEED_MIN) MHz"; \
	test $$met -ge 2
