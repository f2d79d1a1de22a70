LIB_BUILD   := build/lib
LIB_RTL     := $(wildcard rtl/lib/*.sv)
LIB_TB_DIR  := tb/lib
LIB_CASES   := tests/cases/lib
LIB_TB_DEPS := $(LIB_TB_DIR)/tb_check.svh $(LIB_TB_DIR)/tb_clock.sv $(LIB_RTL)

LIB_BENCHES := cdc_sync_bit reset_sync cdc_pulse cdc_bus cdc_gray_count cdc_frame_fifo cdc_frame_fifo_depth5 cdc_word_fifo

# Modules whose WIDTH has no default get one for lint and synthesis only.
LIB_MODULES       := cdc_sync_bit reset_sync cdc_pulse cdc_bus cdc_gray_count cdc_restart cdc_frame_fifo cdc_word_fifo
LIB_WIDTH_cdc_bus        := 32
LIB_WIDTH_cdc_gray_count := 12
LIB_WIDTH_cdc_word_fifo  := 12
LIB_MODULE_SPECS         := $(foreach module,$(LIB_MODULES),$(module):$(LIB_WIDTH_$(module)))

# The RTL has no timescale. The testbenches need one for their clocks, which Verilator flags.
# Every delay in the testbenches is at least 1 ps, so zero-delay scheduling is not needed.
LIB_VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -O2 -CFLAGS -O2 -Wno-TIMESCALEMOD -I$(LIB_TB_DIR) -y rtl/lib
LIB_ICARUS_FLAGS    := -g2012 -I$(LIB_TB_DIR) -y rtl/lib -Y .sv

.PHONY: lib-test lib-lint lib-sim-verilator lib-sim-icarus lib-mutants lib-synth lib-fifo-timing

lib-test: lib-lint lib-sim-verilator lib-sim-icarus

# LINT
lib-lint:
	@mkdir -p $(LIB_BUILD)/lint
	@set -e; for spec in $(LIB_MODULE_SPECS); do \
	    module=$${spec%%:*}; width=$${spec#*:}; \
	    verilator --lint-only -Wall -y rtl/lib $${width:+-GWIDTH=$$width} --top-module $$module rtl/lib/$$module.sv; \
	    echo "lint clean $$module"; \
	done

# SIMULATION
$(LIB_BUILD)/verilator/%/sim: $(LIB_TB_DIR)/tb_%.sv $(LIB_TB_DEPS)
	@mkdir -p $(@D)
	verilator $(LIB_VERILATOR_FLAGS) --top-module tb_$* -Mdir $(@D) -o sim $< $(LIB_TB_DIR)/tb_clock.sv > $(@D).log 2>&1 || (cat $(@D).log; false)

$(LIB_BUILD)/verilator/cdc_frame_fifo_depth5/sim: $(LIB_TB_DIR)/tb_cdc_frame_fifo.sv $(LIB_TB_DEPS)
	@mkdir -p $(@D)
	verilator $(LIB_VERILATOR_FLAGS) -GDEPTH_LOG2=5 --top-module tb_cdc_frame_fifo -Mdir $(@D) -o sim $< $(LIB_TB_DIR)/tb_clock.sv > $(@D).log 2>&1 || (cat $(@D).log; false)

$(LIB_BUILD)/icarus/%.vvp: $(LIB_TB_DIR)/tb_%.sv $(LIB_TB_DEPS)
	@mkdir -p $(@D)
	iverilog $(LIB_ICARUS_FLAGS) -o $@ $< $(LIB_TB_DIR)/tb_clock.sv

$(LIB_BUILD)/icarus/cdc_frame_fifo_depth5.vvp: $(LIB_TB_DIR)/tb_cdc_frame_fifo.sv $(LIB_TB_DEPS)
	@mkdir -p $(@D)
	iverilog $(LIB_ICARUS_FLAGS) -Ptb_cdc_frame_fifo.DEPTH_LOG2=5 -o $@ $< $(LIB_TB_DIR)/tb_clock.sv

lib-sim-verilator: $(foreach bench,$(LIB_BENCHES),$(LIB_BUILD)/verilator/$(bench)/sim)
	$(LIB_TB_DIR)/run_lib_tests.sh verilator $(LIB_BUILD) $(LIB_CASES)/runs.txt

lib-sim-icarus: $(foreach bench,$(LIB_BENCHES),$(LIB_BUILD)/icarus/$(bench).vvp)
	$(LIB_TB_DIR)/run_lib_tests.sh icarus $(LIB_BUILD) $(LIB_CASES)/runs.txt

# PLANTED BUGS
lib-mutants:
	$(LIB_TB_DIR)/run_mutants.sh $(LIB_BUILD) $(LIB_CASES)/mutants.txt $(LIB_CASES)/runs.txt

# SYNTHESIS
lib-synth:
	@mkdir -p $(LIB_BUILD)/synth
	@rm -f $(LIB_BUILD)/synth/summary.txt
	@set -e; for spec in $(LIB_MODULE_SPECS); do \
	    module=$${spec%%:*}; width=$${spec#*:}; \
	    yosys -q -l $(LIB_BUILD)/synth/$$module.log \
	        -p "read_slang -y rtl/lib $${width:+-G WIDTH=$$width} rtl/lib/$$module.sv; synth_ecp5 -top $$module; tee -o $(LIB_BUILD)/synth/$$module.stat stat" > /dev/null; \
	    luts=$$(awk '$$2 == "LUT4" { n = $$1 } END { print n + 0 }' $(LIB_BUILD)/synth/$$module.stat); \
	    ffs=$$(awk '$$2 == "TRELLIS_FF" { n = $$1 } END { print n + 0 }' $(LIB_BUILD)/synth/$$module.stat); \
	    ebrs=$$(awk '$$2 == "DP16KD" { n = $$1 } END { print n + 0 }' $(LIB_BUILD)/synth/$$module.stat); \
	    lutram=$$(awk '$$2 == "TRELLIS_DPR16X4" { n = $$1 } END { print n + 0 }' $(LIB_BUILD)/synth/$$module.stat); \
	    carry=$$(awk '$$2 == "CCU2C" { n = $$1 } END { print n + 0 }' $(LIB_BUILD)/synth/$$module.stat); \
	    grep -q TRELLIS_FF $(LIB_BUILD)/synth/$$module.stat; \
	    printf '%-16s LUT4 %4d  CCU2C %3d  TRELLIS_FF %4d  DP16KD %d  DPR16X4 %d\n' \
	        $$module $$luts $$carry $$ffs $$ebrs $$lutram >> $(LIB_BUILD)/synth/summary.txt; \
	done
	@cat $(LIB_BUILD)/synth/summary.txt

# FRAME FIFO TIMING
# The frame FIFO alone at its defaults, placed and routed out of context. The write side must
# reach LIB_FIFO_WR_MHZ and the read side LIB_FIFO_RD_MHZ, a third above clk_eth.
LIB_FIFO_WR_MHZ := 175
LIB_FIFO_RD_MHZ := 167

lib-fifo-timing:
	@mkdir -p $(LIB_BUILD)/timing
	printf 'ctx.addClock("wr_clk", 167)\nctx.addClock("rd_clk", 167)\n' > $(LIB_BUILD)/timing/clocks.py
	yosys -q -l $(LIB_BUILD)/timing/yosys.log \
	    -p "read_slang -y rtl/lib rtl/lib/cdc_frame_fifo.sv; synth_ecp5 -top cdc_frame_fifo -json $(LIB_BUILD)/timing/cdc_frame_fifo.json" > /dev/null
	rm -f $(LIB_BUILD)/timing/report.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(LIB_BUILD)/timing/cdc_frame_fifo.json \
	    --freq 167 --pre-pack $(LIB_BUILD)/timing/clocks.py --seed 1 --timing-allow-fail \
	    --report $(LIB_BUILD)/timing/report.json --log $(LIB_BUILD)/timing/nextpnr.log > /dev/null 2>&1
	jq -e -r --argjson wr $(LIB_FIFO_WR_MHZ) --argjson rd $(LIB_FIFO_RD_MHZ) \
	    '"wr_clk \(.fmax.wr_clk.achieved) MHz, rd_clk \(.fmax.rd_clk.achieved) MHz", (.fmax.wr_clk.achieved >= $$wr and .fmax.rd_clk.achieved >= $$rd)' \
	    $(LIB_BUILD)/timing/report.json
