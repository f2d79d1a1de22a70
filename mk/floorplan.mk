# Region check of the floorplan on a small design with the instance paths of hub_top.

FLOORPLAN_BUILD := $(BUILD)/floorplan
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.csv))
FLOORPLAN_SCRIPTS := scripts/floorplan.py scripts/region_check.py

.PHONY: floorplan-test

$(FLOORPLAN_BUILD)/top.json: tests/cases/floorplan/top.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $< --top floor_top; synth_ecp5 -nowidelut -top floor_top -json $@.tmp"
	mv $@.tmp $@

# The placer is the one of the pnr rule in mk/flow.mk.
# A case named late_* replaces regions for the check only, as if they had been constrained after
# placement. Any other case replaces them for the placer too. Every case must fail with the text
# of its "# expect:" line in its log.
floorplan-test: $(FLOORPLAN_BUILD)/top.json $(FLOORPLAN_SCRIPTS)
	@test -n "$(FLOORPLAN_CASES)" || { echo "floorplan-test: no bad-input cases"; exit 1; }
	@dir=$(FLOORPLAN_BUILD); \
	run() { REGION_REPORT=$$dir/$$1.txt REGION_PLACEMENT=$$dir/$$1.csv \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $$dir/top.json \
		--lpf tests/cases/floorplan/top.lpf --seed 1 --placer static --router router2 \
		--pre-place scripts/floorplan.py --pre-route scripts/region_check.py \
		--textcfg $$dir/$$1.config -q -l $$dir/$$1.log > $$dir/$$1.out 2>&1; }; \
	rm -f $$dir/good.txt; \
	if ! run good; then echo "FAIL good: nextpnr failed, see $$dir/good.log"; exit 1; fi; \
	grep -q "^# SUMMARY constrained=[1-9][0-9]* outside=0 failures=0$$" $$dir/good.txt \
		|| { echo "FAIL good: no clean summary in $$dir/good.txt"; exit 1; }; \
	echo "PASS good: $$(tail -1 $$dir/good.txt)"; \
	failed=0; \
	for case in $(FLOORPLAN_CASES); do \
		name=$$(basename $$case .csv); expect=$$(sed -n '1s/^# expect: //p' $$case); \
		if [ -z "$$expect" ]; then failed=$$((failed + 1)); echo "FAIL $$name: no expect line"; continue; fi; \
		case $$name in late_*) variable=FLOORPLAN_LATE_CASE;; *) variable=FLOORPLAN_CASE;; esac; \
		if ( export $$variable=$$case; run $$name ); then \
			failed=$$((failed + 1)); echo "FAIL $$name was accepted"; \
		elif message=$$(grep -h -E '^(ERROR: |[A-Za-z]+Error: )' $$dir/$$name.log $$dir/$$name.out | grep -m1 -F "$$expect"); then \
			echo "PASS $$name is rejected: $$message"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name failed without \"$$expect\", see $$dir/$$name.log"; \
		fi; \
	done; \
	test $$failed -eq 0
	@echo "floorplan-test: the good floorplan holds and every bad-input case fails"
