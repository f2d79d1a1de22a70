SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build

MAC_TX_BUILD := $(BUILD)/mac_tx
MAC_TX_RTL   := rtl/lib/cdc_sync_bit.sv rtl/mac/mac_crc_pkg.sv rtl/mac/mac_tx.sv
MAC_TX_PRIMS := sim/ecp5/ODDRX1F.v

.PHONY: mac-tx-lint mac-tx-synth mac-tx-seeds mac-tx-crossings

# LINT
# CRC_RESIDUE belongs to the receiver, so the transmitter alone leaves it unused.
mac-tx-lint: $(MAC_TX_RTL) $(MAC_TX_PRIMS)
	@mkdir -p $(MAC_TX_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/mac_crc_pkg.sv" -match "*CRC_RESIDUE*"\n' \
		> $(MAC_TX_BUILD)/lint.vlt
	for classes in 2 3; do \
		verilator --lint-only -Wall --timescale 1ns/1ps --top-module mac_tx -GCLASSES=$$classes \
			$(MAC_TX_BUILD)/lint.vlt $(MAC_TX_RTL) $(MAC_TX_PRIMS); \
		iverilog -g2012 -Pmac_tx.CLASSES=$$classes -o $(MAC_TX_BUILD)/icarus_$$classes.vvp -s mac_tx \
			$(MAC_TX_RTL) $(MAC_TX_PRIMS); \
		yosys -q -l $(MAC_TX_BUILD)/slang_$$classes.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
			read_slang $(MAC_TX_RTL) --top mac_tx -G CLASSES=$$classes; hierarchy -check -top mac_tx"; \
	done
	@echo "mac-tx-lint: CLASSES 2 and 3 pass Verilator, Icarus and read_slang"

# SYNTHESIS
# nextpnr's out-of-context mode accepts an ODDRX1F only with its Q on a pad, so the timing
# run replaces the primitive with a fabric stand-in written into the build folder. The first
# synthesis, with the real primitive, gives the resource count.
MAC_TX_SEED    ?= 1
MAC_TX_ETH_MIN ?= 167

mac-tx-synth: $(MAC_TX_RTL)
	@mkdir -p $(MAC_TX_BUILD)/synth
	yosys -q -l $(MAC_TX_BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang $(MAC_TX_RTL) --top mac_tx; synth_ecp5 -top mac_tx; tee -q -o $(MAC_TX_BUILD)/synth/stat.txt stat"
	printf '%s\n' \
		'module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);' \
		'  logic rise, fall_taken, fall;' \
		'  always_ff @(posedge SCLK or posedge RST) if (RST) {rise, fall_taken} <= 2'"'"'b00; else {rise, fall_taken} <= {D0, D1};' \
		'  always_ff @(negedge SCLK or posedge RST) if (RST) fall <= 1'"'"'b0; else fall <= fall_taken;' \
		'  assign Q = rise ^ fall;' \
		'endmodule' > $(MAC_TX_BUILD)/synth/oddrx1f_fabric.sv
	yosys -q -l $(MAC_TX_BUILD)/synth/yosys_ooc.log -p "read_slang $(MAC_TX_RTL) $(MAC_TX_BUILD)/synth/oddrx1f_fabric.sv --top mac_tx; \
		synth_ecp5 -top mac_tx -json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json"
	printf 'ctx.addClock("clk_eth", $(MAC_TX_ETH_MIN))\nctx.addClock("rxc", $(MAC_TX_ETH_MIN))\n' > $(MAC_TX_BUILD)/synth/clocks.py
	rm -f $(MAC_TX_BUILD)/synth/nextpnr.log
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json \
		--freq $(MAC_TX_ETH_MIN) --pre-pack $(MAC_TX_BUILD)/synth/clocks.py --seed $(MAC_TX_SEED) \
		--log $(MAC_TX_BUILD)/synth/nextpnr.log > /dev/null 2>&1 && status=0 || status=$$?; \
		grep -E 'CCU2C|DP16KD|LUT4|TRELLIS_FF|PFUMX|L6MUX21|ODDRX1F' $(MAC_TX_BUILD)/synth/stat.txt || true; \
		grep -A30 'Device utilisation' $(MAC_TX_BUILD)/synth/nextpnr.log | grep -E '(TRELLIS_COMB|TRELLIS_FF|DP16KD):' || true; \
		grep -E '^(Info|ERROR): Max frequency' $(MAC_TX_BUILD)/synth/nextpnr.log | tail -2 || true; \
		test $$status -eq 0 || { echo "mac-tx-synth: nextpnr failed ($$status)"; exit 1; }; \
		$(call mac_tx_fmax_check,$(MAC_TX_BUILD)/synth/nextpnr.log,seed $(MAC_TX_SEED))

# The pause timer's rxc part is timed with the same target as clk_eth. Both clocks must have a
# figure in the log and reach the limit.
define mac_tx_fmax_check
	for clock in clk_eth rxc; do \
		fmax=$$(sed -nE "s/.*Max frequency for clock +'$$clock': ([0-9.]+) MHz.*/\1/p" $(1) | tail -n 1); \
		test -n "$$fmax" || { echo "mac-tx-synth: no $$clock figure in $(1)"; exit 1; }; \
		awk -v fmax="$$fmax" -v limit=$(MAC_TX_ETH_MIN) 'BEGIN { exit !(fmax >= limit) }' \
			|| { echo "mac-tx-synth: $(2) $$clock reaches $$fmax MHz, below $(MAC_TX_ETH_MIN) MHz"; exit 1; }; \
		echo "mac-tx-synth: $(2) $$clock $$fmax MHz, limit $(MAC_TX_ETH_MIN) MHz"; \
	done
endef

# Two more seeds of the same netlist, run side by side, each of which must meet the limit.
MAC_TX_SEEDS ?= 2 3

mac-tx-seeds: mac-tx-synth
	@for seed in $(MAC_TX_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json \
			--freq $(MAC_TX_ETH_MIN) --pre-pack $(MAC_TX_BUILD)/synth/clocks.py --seed $$seed \
			--log $(MAC_TX_BUILD)/synth/nextpnr_seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait; \
	for seed in $(MAC_TX_SEEDS); do \
		$(call mac_tx_fmax_check,$(MAC_TX_BUILD)/synth/nextpnr_seed$$seed.log,seed $$seed); \
	done

# CROSSINGS
# The post-route crossing check on the seed 1 placement, with the rxc pause crossings in a table
# of their own. Both must be found within their bounds, and the tight table must fail on both.
MAC_TX_TABLES := tests/cases/mac_tx/crossings.csv tests/cases/mac_tx/crossings_tight.csv

mac-tx-crossings: mac-tx-synth $(MAC_TX_TABLES)
	for table in $(MAC_TX_TABLES); do \
		name=$$(basename $$table .csv); rm -f $(MAC_TX_BUILD)/synth/$$name.txt; \
		CROSSINGS_TABLE=$$table CROSSINGS_REPORT=$(MAC_TX_BUILD)/synth/$$name.txt \
			nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
			--json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json --freq $(MAC_TX_ETH_MIN) --pre-pack $(MAC_TX_BUILD)/synth/clocks.py \
			--seed $(MAC_TX_SEED) --post-route scripts/crossings.py -q -l $(MAC_TX_BUILD)/synth/$$name.log > /dev/null 2>&1 & \
	done; \
	wait
	python3 scripts/crossings_report.py $(MAC_TX_BUILD)/synth/crossings.txt
	test $$(grep -cE '^ok +rxc_0->clk_eth (pause_hold|pause_honour) ' $(MAC_TX_BUILD)/synth/crossings.txt) -eq 2 \
		|| { echo "mac-tx-crossings: the two rxc crossings are not both in the report"; exit 1; }
	! python3 scripts/crossings_report.py $(MAC_TX_BUILD)/synth/crossings_tight.txt > /dev/null
	test $$(grep -cE '^SLOW +rxc_0->clk_eth (pause_hold|pause_honour) ' $(MAC_TX_BUILD)/synth/crossings_tight.txt) -eq 2 \
		|| { echo "mac-tx-crossings: the tight table did not fail on both rxc crossings"; exit 1; }
	@echo "mac-tx-crossings: both rxc crossings leave a flop with no logic and meet 8.0 ns, the tight table fails"
