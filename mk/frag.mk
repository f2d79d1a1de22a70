FRAG_BUILD := build/frag
FRAG_LIB   := rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_gray_count.sv rtl/lib/cdc_restart.sv rtl/lib/cdc_frame_fifo.sv
FRAG_RTL   := rtl/frag/frag_prefetch.sv rtl/frag/fragmenter_merger.sv
FRAG_TB    := tb/frag/tb_frag.sv
FRAG_CPP   := tb/frag/frag_harness.cpp $(sort $(wildcard cmodel/src/*.cpp))
FRAG_CASES := $(sort $(wildcard tests/cases/frag/*.args))

FRAG_VERILATOR_FLAGS := --cc --exe --build -j 0 -Wno-fatal --top-module tb_frag \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/cmodel/include" --x-assign unique --x-initial unique

.PHONY: frag-test frag-lint frag-synth frag-seeds frag-seeds-report frag-mutants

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
# Every fault leaves a verdict file, so `make -j3 -f mk/frag.mk frag-mutants` runs three at a time.
FRAG_MUTANTS      := $(shell cut -d'|' -f1 tests/cases/frag/mutants.txt)
FRAG_VERDICTS     := $(addsuffix /verdict,$(addprefix $(FRAG_BUILD)/mutants/,$(FRAG_MUTANTS)))
FRAG_MUTANT_FLAGS := $(subst -j 0,-j 2,$(FRAG_VERILATOR_FLAGS))

$(FRAG_BUILD)/mutants/%/verdict: $(FRAG_LIB) $(FRAG_RTL) $(FRAG_TB) $(FRAG_CPP) tests/cases/frag/mutants.txt
	@dir=$(@D); rm -rf $$dir; mkdir -p $$dir/rtl; \
	grep "^$*|" tests/cases/frag/mutants.txt | { IFS='|' read -r name case file edit; \
	cp $(FRAG_RTL) $$dir/rtl/; sed -i "$$edit" $$dir/rtl/$$file; \
	if cmp -s $$dir/rtl/$$file rtl/frag/$$file; then echo "FAIL $$name: edit did not apply"; \
	elif ! verilator $(FRAG_MUTANT_FLAGS) --Mdir $$dir/sim $(FRAG_LIB) $$dir/rtl/frag_prefetch.sv \
		$$dir/rtl/fragmenter_merger.sv $(FRAG_TB) $(abspath $(FRAG_CPP)) > $$dir/verilate.log 2>&1; then \
		echo "FAIL $$name: build failed"; \
	elif timeout 300 $$dir/sim/Vtb_frag $$(cat tests/cases/frag/$$case.args) > $$dir/run.log 2>&1; then \
		echo "FAIL $$name: not caught by $$case"; \
	elif grep -q '^FAIL' $$dir/run.log; then \
		echo "PASS $$name: caught by $$case, $$(grep -m1 '^FAIL' $$dir/run.log | cut -c 1-120)"; \
	else \
		echo "FAIL $$name: $$case ended without a verdict"; \
	fi; } > $@

frag-mutants: $(FRAG_VERDICTS)
	@test -n "$(FRAG_MUTANTS)" || { echo "frag: no planted faults"; exit 1; }
	@cat $(FRAG_VERDICTS)
	@passed=$$(cat $(FRAG_VERDICTS) | grep -c '^PASS'); \
	echo "$$passed passed, $$(( $(words $(FRAG_MUTANTS)) - passed )) failed"; \
	test $$passed -eq $(words $(FRAG_MUTANTS))

# SYNTHESIS
# Out of context, one link, with the synthesis and placer settings of the full-device flow.
# Fails above 3,600 LUT4 or 6 DP16KD, or below either clock target.
FRAG_PIX_MHZ := 99
FRAG_Q_MHZ   := 111
FRAG_PNR     := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
	--freq $(FRAG_PIX_MHZ) --timing-allow-fail

frag-synth:
	@mkdir -p $(FRAG_BUILD)/synth
	printf 'ctx.addClock("clk_pix", $(FRAG_PIX_MHZ))\nctx.addClock("clk_q", $(FRAG_Q_MHZ))\n' > $(FRAG_BUILD)/synth/clocks.py
	yosys -q -l $(FRAG_BUILD)/synth/yosys.log \
		-p "read_slang $(FRAG_LIB) $(FRAG_RTL); synth_ecp5 -nowidelut -top fragmenter_merger -json $(FRAG_BUILD)/synth/frag.json; tee -o $(FRAG_BUILD)/synth/stat.txt stat" > /dev/null
	rm -f $(FRAG_BUILD)/synth/report.json
	$(FRAG_PNR) --json $(FRAG_BUILD)/synth/frag.json --pre-pack $(FRAG_BUILD)/synth/clocks.py --seed 1 \
		--report $(FRAG_BUILD)/synth/report.json --log $(FRAG_BUILD)/synth/nextpnr.log > /dev/null 2>&1
	@luts=$$(awk '$$2 == "LUT4" {print $$1} $$1 == "LUT4" {print $$2}' $(FRAG_BUILD)/synth/stat.txt | tail -1); \
	ebrs=$$(awk '$$2 == "DP16KD" {print $$1} $$1 == "DP16KD" {print $$2}' $(FRAG_BUILD)/synth/stat.txt | tail -1); \
	test -n "$$luts" || { echo "frag-synth: no LUT4 count in stat.txt"; exit 1; }; \
	echo "LUT4 $$luts, DP16KD $${ebrs:-0}"; \
	test "$$luts" -le 3600 && test "$${ebrs:-0}" -le 6 || { echo "frag-synth: over budget"; exit 1; }
	jq -e -r --argjson pix $(FRAG_PIX_MHZ) --argjson q $(FRAG_Q_MHZ) \
		'"clk_pix \(.fmax.clk_pix.achieved) MHz, clk_q \(.fmax.clk_q.achieved) MHz", (.fmax.clk_pix.achieved >= $$pix and .fmax.clk_q.achieved >= $$q)' \
		$(FRAG_BUILD)/synth/report.json

# The same netlist placed with seeds 1 to 4, three at a time. frag-seeds-report prints Fmax per
# seed and fails when a seed has no report or fewer than two seeds meet both clock targets.
FRAG_SEEDS := 1 2 3 4

frag-seeds:
	@mkdir -p $(FRAG_BUILD)/seeds
	printf 'ctx.addClock("clk_pix", $(FRAG_PIX_MHZ))\nctx.addClock("clk_q", $(FRAG_Q_MHZ))\n' > $(FRAG_BUILD)/seeds/clocks.py
	yosys -q -l $(FRAG_BUILD)/seeds/yosys.log \
		-p "read_slang $(FRAG_LIB) $(FRAG_RTL); synth_ecp5 -nowidelut -top fragmenter_merger -json $(FRAG_BUILD)/seeds/frag.json; tee -o $(FRAG_BUILD)/seeds/stat.txt stat" > /dev/null
	rm -f $(FRAG_BUILD)/seeds/report*.json
	printf '%s\n' $(FRAG_SEEDS) | xargs -P 3 -I{} sh -c '$(FRAG_PNR) --json $(FRAG_BUILD)/seeds/frag.json \
		--pre-pack $(FRAG_BUILD)/seeds/clocks.py --seed {} --report $(FRAG_BUILD)/seeds/report{}.json \
		--log $(FRAG_BUILD)/seeds/nextpnr{}.log > /dev/null 2>&1'
	$(MAKE) -f mk/frag.mk frag-seeds-report

frag-seeds-report:
	@grep -E 'LUT4|CCU2C|TRELLIS_FF|DP16KD' $(FRAG_BUILD)/seeds/stat.txt
	@met=0; for seed in $(FRAG_SEEDS); do \
		jq -e -r --arg seed $$seed '"seed \($$seed): clk_pix \(.fmax.clk_pix.achieved) MHz, clk_q \(.fmax.clk_q.achieved) MHz"' \
			$(FRAG_BUILD)/seeds/report$$seed.json || { echo "frag-seeds: no report for seed $$seed"; exit 1; }; \
		if jq -e --argjson pix $(FRAG_PIX_MHZ) --argjson q $(FRAG_Q_MHZ) \
			'.fmax.clk_pix.achieved >= $$pix and .fmax.clk_q.achieved >= $$q' $(FRAG_BUILD)/seeds/report$$seed.json > /dev/null; \
		then met=$$((met + 1)); fi; \
	done; \
	echo "$$met of $(words $(FRAG_SEEDS)) seeds meet clk_pix $(FRAG_PIX_MHZ) MHz and clk_q $(FRAG_Q_MHZ) MHz"; \
	test $$met -ge 2

# PREFETCH PORT AGAINST A MODEL OF THE QUEUE MANAGER'S READ SIDE
.PHONY: frag-port-test
frag-port-test:
	sh tb/frag/prefetch_port.sh $(BUILD)/frag/prefetch_port
