BUILD ?= build
PINS_DIR := $(BUILD)/pins
PINPLAN := python3 scripts/pinplan.py
PINS_LPF ?= constraints/hub.lpf

.PHONY: pins pins-check pins-test pins-pnr io-cells

pins:
	$(PINPLAN) generate

pins-check:
	$(PINPLAN) check --out $(PINS_DIR)

pins-test:
	$(PINPLAN) cases --out $(PINS_DIR)/cases

# Throwaway top with every port, packed, then placed through to a bitstream
# because nextpnr checks bank voltages and differential sites only when it
# writes the configuration, and ecppack rejects an LVDS output off an A/B pair.
pins-pnr: pins-check
	$(PINPLAN) top --out $(PINS_DIR)
	cd $(PINS_DIR) && yosys -q -l yosys.log -p "read_verilog -sv top.v; synth_ecp5 -json top.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(PINS_DIR)/top.json \
		--lpf $(PINS_LPF) --pack-only -l $(PINS_DIR)/pack.log
	test "$$(grep -c 'constrained to Bel' $(PINS_DIR)/pack.log)" -eq "$$(grep -c '^LOCATE' $(PINS_LPF))"
	! grep -E '^(Warning|ERROR)' $(PINS_DIR)/pack.log

	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(PINS_DIR)/top.json \
		--lpf $(PINS_LPF) --textcfg $(PINS_DIR)/top.config -q -l $(PINS_DIR)/pnr.log
	test -z "$$(grep -E '^(Warning|ERROR)' $(PINS_DIR)/pnr.log | grep -v 'DRIVE can only be set on 3V3')"
	ecppack $(PINS_DIR)/top.config $(PINS_DIR)/top.bit

# REGISTERS IN THE I/O CELLS
# Packs the synthesized hub against the LPF, writes the packed design and checks that every pin
# of scripts/io_cells.py has its registers in its own I/O cell. The table of every pin goes to
# $(IO_CELLS_DIR)/report.txt. Each cells_* case in tests/cases/io edits a copy of the packed
# design and must be rejected with the message on its first line.
IO_CELLS_DIR := $(BUILD)/iocells
IO_CELLS_CASES := $(sort $(wildcard tests/cases/io/cells_*.sed))

$(IO_CELLS_DIR)/packed.json: $(BUILD)/synth/hub_top.json $(PINS_LPF)
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf $(PINS_LPF) --pack-only \
		--write $@.tmp --log $(@D)/pack.log > /dev/null
	mv $@.tmp $@

io-cells: $(IO_CELLS_DIR)/packed.json
	python3 scripts/io_cells.py $< --report $(IO_CELLS_DIR)/report.txt
	@test -n "$(IO_CELLS_CASES)" || { echo "io-cells: no bad-input cases"; exit 1; }
	@passed=0; failed=0; dir=$(IO_CELLS_DIR); \
	for case in $(IO_CELLS_CASES); do \
		name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
		sed -f $$case $< > $$dir/bad.json; \
		if cmp -s $$dir/bad.json $<; then \
			failed=$$((failed + 1)); echo "FAIL $$name: the edit did not apply"; continue; \
		fi; \
		if python3 scripts/io_cells.py $$dir/bad.json > $$dir/$$name.log 2>&1; then \
			failed=$$((failed + 1)); echo "FAIL $$name was accepted"; \
		elif [ -n "$$expect" ] && grep -qF "$$expect" $$dir/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name is rejected: $$(grep -m1 -F "$$expect" $$dir/$$name.log)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name: no '$$expect'"; tail -5 $$dir/$$name.log; \
		fi; \
	done; \
	rm -f $$dir/bad.json; \
	echo "io-cells cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
