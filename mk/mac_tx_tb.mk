SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build

MAC_TX_TB_BUILD   := $(BUILD)/mac_tx_tb
MAC_TX_TB_RTL     ?= rtl/mac/mac_tx.sv
MAC_TX_TB_LIB     := $(sort $(wildcard rtl/lib/*.sv)) rtl/mac/mac_crc_pkg.sv
MAC_TX_TB_TB      := sim/ecp5/ODDRX1F.v tb/mac_tx/tb_mac_tx.sv
MAC_TX_TB_CASES   := $(sort $(wildcard tests/cases/mac_tx/*.args))
MAC_TX_TB_MUTANTS ?= tests/cases/mac_tx/mutants.txt

MAC_TX_TB_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal --timescale 1ns/1ps --top-module tb_mac_tx \
	-CFLAGS -O2 --x-assign unique --x-initial unique

.PHONY: mac-tx-test mac-tx-mutants mac-tx-rtl-path

# rebuild when MAC_TX_TB_RTL names another file
$(MAC_TX_TB_BUILD)/rtl_path: mac-tx-rtl-path
	@mkdir -p $(@D)
	@$(call write_if_changed,echo "$(abspath $(MAC_TX_TB_RTL))")

$(MAC_TX_TB_BUILD)/sim/Vtb_mac_tx: $(MAC_TX_TB_RTL) $(MAC_TX_TB_LIB) $(MAC_TX_TB_TB) mk/mac_tx_tb.mk $(MAC_TX_TB_BUILD)/rtl_path
	@mkdir -p $(MAC_TX_TB_BUILD)
	verilator $(MAC_TX_TB_VERILATOR_FLAGS) --Mdir $(MAC_TX_TB_BUILD)/sim $(MAC_TX_TB_LIB) $(MAC_TX_TB_RTL) $(MAC_TX_TB_TB) \
		> $(MAC_TX_TB_BUILD)/verilate.log 2>&1 || { tail -30 $(MAC_TX_TB_BUILD)/verilate.log; exit 1; }

# Every case runs at once. A case passes only with exit status zero and a PASS line.
mac-tx-test:
	@test -f $(MAC_TX_TB_RTL) || { echo "mac-tx: $(MAC_TX_TB_RTL) is missing"; echo "0 passed, 1 failed"; exit 1; }
	@test -n "$(MAC_TX_TB_CASES)" || { echo "mac-tx: no test cases"; echo "0 passed, 1 failed"; exit 1; }
	@$(MAKE) -f mk/mac_tx_tb.mk --no-print-directory $(MAC_TX_TB_BUILD)/sim/Vtb_mac_tx \
		|| { echo "mac-tx: build failed"; echo "0 passed, $(words $(MAC_TX_TB_CASES)) failed"; exit 1; }
	@for case in $(MAC_TX_TB_CASES); do \
		name=$$(basename $$case .args); \
		{ $(MAC_TX_TB_BUILD)/sim/Vtb_mac_tx $$(cat $$case) > $(MAC_TX_TB_BUILD)/$$name.log 2>&1; \
		  echo $$? > $(MAC_TX_TB_BUILD)/$$name.rc; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for case in $(MAC_TX_TB_CASES); do \
		name=$$(basename $$case .args); \
		if test "$$(cat $(MAC_TX_TB_BUILD)/$$name.rc 2>/dev/null)" = 0 && grep -q '^PASS' $(MAC_TX_TB_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; grep -m 5 -E 'ERROR|FAIL' $(MAC_TX_TB_BUILD)/$$name.log || tail -5 $(MAC_TX_TB_BUILD)/$$name.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each line of the list plants one fault in a copy of the RTL, and the named case must fail on it.
# A line without an edit, an edit that changes nothing or a copy that does not build counts as a failure.
mac-tx-mutants:
	@test -f $(MAC_TX_TB_RTL) || { echo "mac-tx: $(MAC_TX_TB_RTL) is missing"; exit 1; }
	@test -f $(MAC_TX_TB_MUTANTS) || { echo "mac-tx: $(MAC_TX_TB_MUTANTS) is missing"; exit 1; }
	@passed=0; failed=0; \
	while IFS='|' read -r name case edit; do \
		name=$$(echo $$name); case=$$(echo $$case); edit=$$(echo "$$edit" | sed -e 's/^ *//' -e 's/ *$$//'); \
		if test -z "$$name" || test "$${name:0:1}" = "#"; then continue; fi; \
		dir=$(MAC_TX_TB_BUILD)/mutant_$$name; rm -rf $$dir; mkdir -p $$dir; \
		cp $(MAC_TX_TB_RTL) $$dir/mac_tx.sv; \
		if test -z "$$edit" || ! test -f tests/cases/mac_tx/$$case.args; then \
			echo "mutant $$name: no edit or no case $$case"; failed=$$((failed + 1)); continue; \
		fi; \
		sed -i -e "$$edit" $$dir/mac_tx.sv; \
		if cmp -s $$dir/mac_tx.sv $(MAC_TX_TB_RTL); then \
			echo "mutant $$name: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(MAC_TX_TB_VERILATOR_FLAGS) --Mdir $$dir/sim $(MAC_TX_TB_LIB) $$dir/mac_tx.sv $(MAC_TX_TB_TB) \
			> $$dir/verilate.log 2>&1 || { echo "mutant $$name: build failed"; failed=$$((failed + 1)); continue; }; \
		if $$dir/sim/Vtb_mac_tx $$(cat tests/cases/mac_tx/$$case.args) > $$dir/run.log 2>&1 \
			&& grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$name: not caught by $$case"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$name: caught by $$case"; grep -m 2 -E 'ERROR|FAIL' $$dir/run.log || true; passed=$$((passed + 1)); \
		fi; \
	done < $(MAC_TX_TB_MUTANTS); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -ge 6
