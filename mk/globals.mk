# Global-line routing script and its tests on a small design.

GLOBALS_BUILD := $(BUILD)/globals
GLOBALS_CASES := tests/cases/globals
GLOBALS_PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --placer static --router router2

.PHONY: globals-test

$(GLOBALS_BUILD)/fabric.json: $(GLOBALS_CASES)/fabric.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/fabric-yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $< --top globals_fabric; synth_ecp5 -nowidelut -top globals_fabric -json $@"

# ROUTED BY THE SCRIPT
# The configuration is not packed. The test clocks enter on ordinary pins, and nextpnr routes one
# DCC input from G_JLLMPCLKCIB3, which ecppack rejects with or without the script.
$(GLOBALS_BUILD)/good.ok: $(GLOBALS_BUILD)/fabric.json scripts/globals.py scripts/hold.py
	rm -f $(GLOBALS_BUILD)/good-globals.txt $(GLOBALS_BUILD)/good-hold.txt
	GLOBALS_REPORT=$(GLOBALS_BUILD)/good-globals.txt HOLD_REPORT=$(GLOBALS_BUILD)/good-hold.txt \
	$(GLOBALS_PNR) --json $< --pre-route scripts/globals.py --post-route scripts/globals.py \
	    --post-route scripts/hold.py --textcfg $(GLOBALS_BUILD)/good.config -q -l $(GLOBALS_BUILD)/good.log
	python3 scripts/globals.py $(GLOBALS_BUILD)/good-globals.txt
	python3 scripts/hold.py $(GLOBALS_BUILD)/good-hold.txt
	test $$(grep -c '^LINE .* routed_by=script ' $(GLOBALS_BUILD)/good-globals.txt) = 3
	touch $@

# LEFT TO NEXTPNR
# Without the pre-route script nextpnr drops seven of the fifteen nets, and both checks must fail.
$(GLOBALS_BUILD)/bad.ok: $(GLOBALS_BUILD)/fabric.json scripts/globals.py scripts/hold.py
	rm -f $(GLOBALS_BUILD)/bad-globals.txt $(GLOBALS_BUILD)/bad-hold.txt
	(echo "# GLOBALS"; echo "# PLANNED nets=0") > $(GLOBALS_BUILD)/bad-globals.txt
	GLOBALS_REPORT=$(GLOBALS_BUILD)/bad-globals.txt HOLD_REPORT=$(GLOBALS_BUILD)/bad-hold.txt \
	$(GLOBALS_PNR) --json $< --post-route scripts/globals.py \
	    --post-route scripts/hold.py --textcfg $(GLOBALS_BUILD)/bad.config -q -l $(GLOBALS_BUILD)/bad.log
	test $$(grep -c '^ERROR ' $(GLOBALS_BUILD)/bad-globals.txt) = 7
	! python3 scripts/globals.py $(GLOBALS_BUILD)/bad-globals.txt
	! python3 scripts/hold.py $(GLOBALS_BUILD)/bad-hold.txt
	touch $@

# REPORTS THAT MUST FAIL
globals-test: $(GLOBALS_BUILD)/good.ok $(GLOBALS_BUILD)/bad.ok
	for report in $(GLOBALS_CASES)/*.txt; do \
	    if python3 scripts/globals.py $$report; then echo "globals-test: $$report passed"; exit 1; fi; \
	done
	! python3 scripts/globals.py $(GLOBALS_BUILD)/missing.txt
	@echo "globals-test: the script routes all fifteen nets, an unrouted net and every bad report fail"
