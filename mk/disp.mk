DISP_BUILD   := $(BUILD)/disp
DISP_RTL     := rtl/lib/cdc_sync_bit.sv rtl/disp/display_align.sv rtl/disp/display_rx.sv
DISP_TB      := tb/disp/tb_display.sv
DISP_CASES   := tests/cases/disp
DISP_STANDIN ?= $(DISP_BUILD)/standin
DISP_PRIMS   := IDDR71B CLKDIVF ECLKSYNCB EHXPLLL DELAYF
DISP_BB      = $(shell yosys-config --datdir)/ecp5/cells_bb.v
DISP_VFLAGS  := --binary --timing -O2 -j 0 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
                -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" --top-module tb_display

# Each primitive model comes from sim/ecp5 when a file there defines it, else
# from the stand-in in the build folder.
disp_model = $(firstword $(shell grep -l -E '^\s*module\s+$(1)\b' $(wildcard sim/ecp5/*.v sim/ecp5/*.sv) /dev/null) \
                         $(wildcard $(DISP_STANDIN)/$(1).sv))
DISP_MODELS = $(sort $(foreach prim,$(DISP_PRIMS),$(call disp_model,$(prim))))

.PHONY: disp-lint disp-test disp-selftest disp-timing disp-clock-lane

# LINT
disp-lint:
	verilator --lint-only -Wall tb/disp/lint.vlt $(DISP_BB) $(DISP_RTL) --top-module display_align
	verilator --lint-only -Wall tb/disp/lint.vlt $(DISP_BB) $(DISP_RTL) --top-module display_rx
	iverilog -g2012 -o /dev/null tb/disp/ooc_iddr71b.sv $(DISP_RTL)

# TESTBENCH
# one line "primitive file" for each primitive of the testbench, or an error naming a missing model
DISP_MODEL_LIST = for prim in $(DISP_PRIMS); do \
	    file=$$(grep -l -E "^\s*module\s+$$prim\b" $(DISP_MODELS) /dev/null | head -1 || true); \
	    [[ -n $$file ]] || { echo "disp: no simulation model of $$prim in sim/ecp5 or $(DISP_STANDIN)" >&2; exit 1; }; \
	    echo "$$prim $$file"; \
	done

$(DISP_BUILD)/models.txt: FORCE
	@mkdir -p $(@D)
	@$(call write_if_changed,$(DISP_MODEL_LIST))
	@cat $@

$(DISP_BUILD)/obj/tb_display: $(DISP_BUILD)/models.txt $(DISP_RTL) $(DISP_TB)
	verilator $(DISP_VFLAGS) -Mdir $(@D) -o tb_display $(DISP_MODELS) $(DISP_RTL) $(DISP_TB)

disp-test: disp-lint $(DISP_BUILD)/obj/tb_display
	tb/disp/run_cases.sh $(DISP_BUILD)/obj/tb_display $(DISP_CASES)/cases.txt $(DISP_BUILD)/cases

# NEGATIVE CHECKS
# A testbench that expects a wrong delay or wrong line starts must fail, and so
# must the aligner with CLKOP stepped in place of CLKOS at the near-edge offsets.
$(DISP_BUILD)/plant/display_align.sv: rtl/disp/display_align.sv
	@mkdir -p $(@D)
	sed "s/PHASE_SEL_CLKOS = 2'b00/PHASE_SEL_CLKOS = 2'b11/" $< > $@
	grep -q "PHASE_SEL_CLKOS = 2'b11" $@

$(DISP_BUILD)/plant/obj/tb_display: $(DISP_BUILD)/models.txt $(DISP_BUILD)/plant/display_align.sv $(DISP_RTL) $(DISP_TB)
	verilator $(DISP_VFLAGS) -Mdir $(@D) -o tb_display $(DISP_MODELS) \
	    $(filter-out rtl/disp/display_align.sv,$(DISP_RTL)) $(DISP_BUILD)/plant/display_align.sv $(DISP_TB)

disp-selftest: $(DISP_BUILD)/obj/tb_display $(DISP_BUILD)/plant/obj/tb_display
	tb/disp/run_cases.sh $(DISP_BUILD)/obj/tb_display $(DISP_CASES)/negative.txt $(DISP_BUILD)/negative expect-fail
	tb/disp/run_cases.sh $(DISP_BUILD)/plant/obj/tb_display $(DISP_CASES)/plant.txt $(DISP_BUILD)/plant/cases expect-fail

# OUT-OF-CONTEXT TIMING, OUTSIDE CI
disp-timing:
	@mkdir -p $(DISP_BUILD)/ooc
	yosys -q -l $(DISP_BUILD)/ooc/display_align.yosys.log -p "read_slang --empty-blackboxes $(DISP_BB) \
	    rtl/lib/cdc_sync_bit.sv rtl/disp/display_align.sv --top display_align; \
	    synth_ecp5 -top display_align -json $(DISP_BUILD)/ooc/display_align.json; \
	    tee -q -o $(DISP_BUILD)/ooc/display_align.stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 99 \
	    --json $(DISP_BUILD)/ooc/display_align.json --report $(DISP_BUILD)/ooc/display_align.report.json \
	    --log $(DISP_BUILD)/ooc/display_align.nextpnr.log
	yosys -q -l $(DISP_BUILD)/ooc/display_rx.yosys.log -p "read_slang tb/disp/ooc_iddr71b.sv \
	    rtl/disp/display_rx.sv --top display_rx; \
	    synth_ecp5 -top display_rx -json $(DISP_BUILD)/ooc/display_rx.json; \
	    tee -q -o $(DISP_BUILD)/ooc/display_rx.stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 99 \
	    --json $(DISP_BUILD)/ooc/display_rx.json --report $(DISP_BUILD)/ooc/display_rx.report.json \
	    --log $(DISP_BUILD)/ooc/display_rx.nextpnr.log
	@grep -h "Max frequency" $(DISP_BUILD)/ooc/*.nextpnr.log
	@grep -H -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4" $(DISP_BUILD)/ooc/*.stat.txt

# CLOCK LANE ON THE PLL INPUT PIN
# nextpnr refuses an IDDR71B on the pin that also feeds PLL UL. The target
# passes while it still refuses, and the design without that IDDR71B must place.
disp-clock-lane:
	@mkdir -p $(DISP_BUILD)/clock_lane
	yosys -q -p "read_slang --empty-blackboxes $(DISP_BB) $(DISP_CASES)/clock_lane/clock_lane.sv --top clock_lane; \
	    synth_ecp5 -top clock_lane -json $(DISP_BUILD)/clock_lane/without.json"
	yosys -q -p "read_slang -DCLOCK_LANE_IDDR --empty-blackboxes $(DISP_BB) $(DISP_CASES)/clock_lane/clock_lane.sv \
	    --top clock_lane; synth_ecp5 -top clock_lane -json $(DISP_BUILD)/clock_lane/with.json"
	nextpnr-ecp5 --85k --package CABGA756 --json $(DISP_BUILD)/clock_lane/without.json \
	    --lpf $(DISP_CASES)/clock_lane/clock_lane.lpf --log $(DISP_BUILD)/clock_lane/without.log > /dev/null
	! nextpnr-ecp5 --85k --package CABGA756 --json $(DISP_BUILD)/clock_lane/with.json \
	    --lpf $(DISP_CASES)/clock_lane/clock_lane.lpf --log $(DISP_BUILD)/clock_lane/with.log > /dev/null 2>&1
	grep "IDDR71B 'clock_word' D input must be connected only to a top level input" $(DISP_BUILD)/clock_lane/with.log
