# Post-route clock-crossing and hold checks and their own tests on small designs.

CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_CASES := tests/cases/crossings
CROSSINGS_LIB   := rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_bus.sv
HOLD_BUILD      := $(BUILD)/hold
HOLD_CASES      := tests/cases/hold
CASE_PNR        := nextpnr-ecp5 --85k --package CABGA756 --speed 8

.PHONY: crossings-test hold-test

$(CROSSINGS_BUILD)/%/design.json: $(CROSSINGS_CASES)/%.sv $(CROSSINGS_LIB)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $(CROSSINGS_LIB) $< --top crossing_$*; synth_ecp5 -top crossing_$* -json $@"

# the I/O cell cases are placed with their pins, so that the registers go into the I/O cells
CROSSINGS_PIN_CASES := io global

$(CROSSINGS_PIN_CASES:%=$(CROSSINGS_BUILD)/%/design.json): $(CROSSINGS_BUILD)/%/design.json: $(CROSSINGS_CASES)/%.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $< --top crossing_$*; synth_ecp5 -nowidelut -top crossing_$* -json $@"

$(HOLD_BUILD)/pair/design.json: $(HOLD_CASES)/pair.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $< --top hold_pair; synth_ecp5 -nowidelut -top hold_pair -json $@"

# case, table, expected verdict word (ok means the check must pass)
define crossing_case
	CROSSINGS_TABLE=$(CROSSINGS_CASES)/$(2) CROSSINGS_REPORT=$(CROSSINGS_BUILD)/$(1)-$(3).txt \
	    $(CASE_PNR) --out-of-context --json $(CROSSINGS_BUILD)/$(1)/design.json \
	    --post-route scripts/crossings.py -q -l $(CROSSINGS_BUILD)/$(1)-$(3).log
	if [ "$(3)" = ok ]; then \
	    python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/$(1)-$(3).txt; \
	else \
	    ! python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/$(1)-$(3).txt; \
	    grep -q "^$(3) " $(CROSSINGS_BUILD)/$(1)-$(3).txt; \
	fi
endef

# table, expected verdict word, pattern that a line of that verdict must contain
define crossing_io_case
	CROSSINGS_TABLE=$(CROSSINGS_CASES)/$(1) CROSSINGS_REPORT=$(CROSSINGS_BUILD)/io-$(2).txt \
	HOLD_REPORT=$(CROSSINGS_BUILD)/io-$(2)-hold.txt \
	    $(CASE_PNR) --json $(CROSSINGS_BUILD)/io/design.json --lpf $(CROSSINGS_CASES)/io.lpf \
	    --post-route scripts/crossings.py -q -l $(CROSSINGS_BUILD)/io-$(2).log
	if [ "$(2)" = ok ]; then \
	    python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/io-$(2).txt; \
	else \
	    ! python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/io-$(2).txt; \
	fi
	grep -q '^$(2) .*$(3)' $(CROSSINGS_BUILD)/io-$(2).txt
	python3 scripts/hold.py $(CROSSINGS_BUILD)/io-$(2)-hold.txt
endef

# design, table, expected verdict word, pattern that a line of that verdict must contain
define crossing_pin_case
	CROSSINGS_TABLE=$(CROSSINGS_CASES)/$(2) CROSSINGS_REPORT=$(CROSSINGS_BUILD)/$(1)-$(3).txt \
	    $(CASE_PNR) --json $(CROSSINGS_BUILD)/$(1)/design.json --lpf $(CROSSINGS_CASES)/$(1).lpf \
	    --post-route scripts/crossings.py -q -l $(CROSSINGS_BUILD)/$(1)-$(3).log
	if [ "$(3)" = ok ]; then \
	    python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/$(1)-$(3).txt; \
	else \
	    ! python3 scripts/crossings_report.py $(CROSSINGS_BUILD)/$(1)-$(3).txt; \
	fi
	grep -q '^$(3) .*$(4)' $(CROSSINGS_BUILD)/$(1)-$(3).txt
endef

crossings-test: $(foreach case,good bad sensor deep $(CROSSINGS_PIN_CASES),$(CROSSINGS_BUILD)/$(case)/design.json) hold-test
	$(call crossing_case,good,table.csv,ok)
	$(call crossing_case,bad,table.csv,UNLISTED)
	$(call crossing_case,good,table_tight.csv,SLOW)
	$(call crossing_io_case,io_table.csv,ok,-> pin_gate.tr_io.IOL.TXDATA0$$)
	$(call crossing_io_case,io_unlisted.csv,UNLISTED,-> pin_gate.tr_io.IOL.TXDATA0$$)
	$(call crossing_io_case,io_tight.csv,SLOW,-> pin_gate.tr_io.IOL.TXDATA0$$)
	$(call crossing_pin_case,global,global_table.csv,ok,release_a_TRELLIS_FF_Q -> pin_clock.tr_io.IOL.LSR$$)
	$(call crossing_pin_case,global,global_unlisted.csv,UNLISTED,release_a_TRELLIS_FF_Q -> pin_clock.tr_io.IOL.LSR$$)
	$(call crossing_case,sensor,flag.csv,UNTRACED)
	grep -q '^UNTRACED net reading\[0\] is driven by sensor.DTROUT0 of type DTR' $(CROSSINGS_BUILD)/sensor-UNTRACED.txt
	$(call crossing_case,deep,flag.csv,UNTRACED)
	grep -q '^UNTRACED net .* is more than 256 logic levels from a source$$' $(CROSSINGS_BUILD)/deep-UNTRACED.txt
	@echo "crossings-test: the good designs pass, an unsynchronized bus, an unlisted I/O cell crossing, an unlisted reset behind a global buffer, a driver of unknown type, a cone too deep to walk and missed bounds fail"

# HOLD
# name, figures file (empty for the script's own table), expected verdict (ok, VIOLATION or ERROR)
define hold_case
	if [ "$(3)" = ERROR ]; then \
	    ! HOLD_FIGURES=$(2) HOLD_REPORT=$(HOLD_BUILD)/$(1).txt $(CASE_PNR) --json $(HOLD_BUILD)/pair/design.json \
	        --lpf $(HOLD_CASES)/pair.lpf --post-route scripts/hold.py -q -l $(HOLD_BUILD)/$(1).log; \
	else \
	    HOLD_FIGURES=$(2) HOLD_REPORT=$(HOLD_BUILD)/$(1).txt $(CASE_PNR) --json $(HOLD_BUILD)/pair/design.json \
	        --lpf $(HOLD_CASES)/pair.lpf --post-route scripts/hold.py -q -l $(HOLD_BUILD)/$(1).log; \
	fi
	if [ "$(3)" = ok ]; then \
	    python3 scripts/hold.py $(HOLD_BUILD)/$(1).txt; \
	    grep -q '^WORST clk/io endpoints=3 ' $(HOLD_BUILD)/$(1).txt; \
	    grep -q '^WORST clk/fabric endpoints=10 ' $(HOLD_BUILD)/$(1).txt; \
	else \
	    ! python3 scripts/hold.py $(HOLD_BUILD)/$(1).txt; \
	fi
endef

hold-test: $(HOLD_BUILD)/pair/design.json
	$(call hold_case,table,,ok)
	$(call hold_case,skew,$(HOLD_CASES)/skew.csv,VIOLATION)
	grep -q '^VIOLATION clk .* first_TRELLIS_FF_Q -> second_TRELLIS_FF_Q.M$$' $(HOLD_BUILD)/skew.txt
	grep -q '^VIOLATION clk .*IOL.TXDATA0$$' $(HOLD_BUILD)/skew.txt
	$(call hold_case,requirement,$(HOLD_CASES)/requirement.csv,VIOLATION)
	grep -q '^VIOLATION clk .* first_TRELLIS_FF_Q -> second_TRELLIS_FF_Q.M$$' $(HOLD_BUILD)/requirement.txt
	$(call hold_case,unparsed,$(HOLD_CASES)/unparsed.csv,ERROR)
	@echo "hold-test: the pair passes, a larger skew, a larger hold requirement and a bad figure fail"
