FRAG_BUILD := build/frag
FRAG_LIB   := rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_gray_count.sv rtl/lib/cdc_restart.sv rtl/lib/cdc_frame_fifo.sv
FRAG_RTL   := rtl/frag/frag_prefetch.sv rtl/frag/fragmenter_merger.sv
FRAG_TB    := tb/frag/tb_frag.sv
FRAG_CPP   := tb/frag/frag_harness.cpp $(sort $(wildcard cmodel/src/*.cpp))
FRAG_CASES := $(sort $(wildcard tests/cases/frag/*.args))

FRAG_VERILATOR_FLAGS := --cc --exe --build -j 0 -Wno-fatal --top-module tb_frag \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/cmodel/include" --x-assign unique --x-initial unique

.PHONY: frag-test frag-lint frag-synth frag-seeds frag-mutants

# UNIT TESTBENCH
$(FRAG_BUILD)/sim/Vtb_frag: $(FRAG_LIB) $(FRAG_RTL) $(FRAG_TB) $(FRAG_CPP) $(wildcard cmodel/include/vireo/*.hpp)
	@mkdir -p $(FRAG_BUILD)
	verilator $(FRAG_VERILATOR_FLAGS) --Mdir $(FRAG_BUILD)/sim $(FRAG_LIB) $(FRAG_RTL) $(FRAG_TB) \
		$(abspath $(FRAG_CPP)) > $(FRAG_BUILD)/verilate.log 2>&1 || { tail -30 $(FRAG_BUILD)/verilate.log; exit 1; }

frag-test: frag-lint $(FRAG_BUILD)/sim/Vtb_frag
	@test -n "$(FRAG_CASES)" || { echo "frag: no test cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(FRAG_CASES); do \
		name=$$(basename $$case .args); \
		if timeout 120 $(FRAG_BUILD)/sim/Vtb_frag $$(cat $$case) > $(FRAG_BUILD)/$$name.log 2>&1 \
			&& grep -q '^PASS' $(FRAG_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; tail -25 $(FRAG_BUILD)/$$name.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

frag-lint:
	@mkdir -p $(FRAG_BUILD)
	verilator --lint-only -Wall --top-module fragmenter_merger $(FRAG_LIB) $(FRAG_RTL)
	iverilog -g2012 -o $(FRAG_BUILD)/icarus.vvp -s fragmenter_merger $(FRAG_LIB) $(FRAG_RTL)

# PLANTED FAULTS
# Each line of tests/cases/frag/mutants.txt edits a copy of the RTL, and the named case must fail.
frag-mutants:
	@mkdir -p $(FRAG_BUILD)/mutants
	@passed=0; failed=0; \
	while IFS='|' read -r name case file edit; do \
		test -n "$$name" || continue; \
		dir=$(FRAG_BUILD)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
		cp $(FRAG_RTL) $$dir/rtl/; sed -i "$$edit" $$dir/rtl/$$file; \
		if cmp -s $$dir/rtl/$$file rtl/frag/$$file; then echo "$$name: edit did not apply"; failed=$$((failed + 1)); continue; fi; \
		if ! verilator $(FRAG_VERILATOR_FLAGS) --Mdir $$dir/sim $(FRAG_LIB) $$dir/rtl/frag_prefetch.sv \
			$$dir/rtl/fragmenter_merger.sv $(FRAG_TB) $(abspath $(FRAG_CPP)) > $$dir/verilate.log 2>&1; then \
			echo "$$name: build failed"; failed=$$((failed + 1)); continue; fi; \
		if timeout 120 $$dir/sim/Vtb_frag $$(cat tests/cases/frag/$$case.args) > $$dir/run.log 2>&1; then \
			echo "$$name: not caught by $$case"; failed=$$((failed + 1)); \
		elif grep -q '^FAIL' $$dir/run.log; then \
			echo "$$name: caught by $$case, $$(grep -m1 '^FAIL' $$dir/run.log)"; passed=$$((passed + 1)); \
		else \
			echo "$$name: $$case ended without a verdict"; failed=$$((failed + 1)); \
		fi; \
	done < tests/cases/frag/mutants.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SYNTHESIS
# Out of context, one link. Fails above 3,600 LUT4 or 6 DP16KD, or below either clock target.
FRAG_PIX_MHZ := 99
FRAG_Q_MHZ   := 111

frag-synth:
	@mkdir -p $(FRAG_BUILD)/synth
	printf 'ctx.addClock("clk_pix", $(FRAG_PIX_MHZ))\nctx.addClock("clk_q", $(FRAG_Q_MHZ))\n' > $(FRAG_BUILD)/synth/clocks.py
	yosys -q -l $(FRAG_BUILD)/synth/yosys.log \
		-p "read_slang $(FRAG_LIB) $(FRAG_RTL); synth_ecp5 -top fragmenter_merger -json $(FRAG_BUILD)/synth/frag.json; tee -o $(FRAG_BUILD)/synth/stat.txt stat" > /dev/null
	rm -f $(FRAG_BUILD)/synth/report.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(FRAG_BUILD)/synth/frag.json \
		--freq $(FRAG_PIX_MHZ) --pre-pack $(FRAG_BUILD)/synth/clocks.py --seed 1 --timing-allow-fail \
		--report $(FRAG_BUILD)/synth/report.json --log $(FRAG_BUILD)/synth/nextpnr.log > /dev/null 2>&1
	@luts=$$(awk '$$2 == "LUT4" {print $$1} $$1 == "LUT4" {print $$2}' $(FRAG_BUILD)/synth/stat.txt | tail -1); \
	ebrs=$$(awk '$$2 == "DP16KD" {print $$1} $$1 == "DP16KD" {print $$2}' $(FRAG_BUILD)/synth/stat.txt | tail -1); \
	test -n "$$luts" || { echo "frag-synth: no LUT4 count in stat.txt"; exit 1; }; \
	echo "LUT4 $$luts, DP16KD $${ebrs:-0}"; \
	test "$$luts" -le 3600 && test "$${ebrs:-0}" -le 6 || { echo "frag-synth: over budget"; exit 1; }
	jq -e -r --argjson pix $(FRAG_PIX_MHZ) --argjson q $(FRAG_Q_MHZ) \
		'"clk_pix \(.fmax.clk_pix.achieved) MHz, clk_q \(.fmax.clk_q.achieved) MHz", (.fmax.clk_pix.achieved >= $$pix and .fmax.clk_q.achieved >= $$q)' \
		$(FRAG_BUILD)/synth/report.json

# The same netlist placed with seeds 1 to 4 side by side. Reports Fmax per seed.
FRAG_SEEDS := 1 2 3 4

frag-seeds:
	@mkdir -p $(FRAG_BUILD)/seeds
	printf 'ctx.addClock("clk_pix", $(FRAG_PIX_MHZ))\nctx.addClock("clk_q", $(FRAG_Q_MHZ))\n' > $(FRAG_BUILD)/seeds/clocks.py
	yosys -q -l $(FRAG_BUILD)/seeds/yosys.log \
		-p "read_slang $(FRAG_LIB) $(FRAG_RTL); synth_ecp5 -top fragmenter_merger -json $(FRAG_BUILD)/seeds/frag.json; tee -o $(FRAG_BUILD)/seeds/stat.txt stat" > /dev/null
	rm -f $(FRAG_BUILD)/seeds/report*.json
	for seed in $(FRAG_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(FRAG_BUILD)/seeds/frag.json \
			--freq $(FRAG_PIX_MHZ) --pre-pack $(FRAG_BUILD)/seeds/clocks.py --seed $$seed --timing-allow-fail \
			--report $(FRAG_BUILD)/seeds/report$$seed.json --log $(FRAG_BUILD)/seeds/nextpnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@for seed in $(FRAG_SEEDS); do \
		jq -e -r --arg seed $$seed '"seed \($$seed): clk_pix \(.fmax.clk_pix.achieved) MHz, clk_q \(.fmax.clk_q.achieved) MHz"' \
			$(FRAG_BUILD)/seeds/report$$seed.json || { echo "frag-seeds: no report for seed $$seed"; exit 1; }; \
	done
