REASM_TB_BUILD := build/reasm_tb
REASM_TB_LIB   := $(sort $(wildcard rtl/lib/*.sv))
REASM_TB_SEP   ?= rtl/mac/mac_crc_pkg.sv rtl/sep/separator.sv
REASM_TB_RTL   ?= $(sort $(wildcard rtl/reasm/*.sv))
REASM_TB_TOP   := tb/reasm/tb_reasm.sv
REASM_TB_CPP   := tb/reasm/tb_reasm.cpp
REASM_TB_MODEL := $(sort $(wildcard cmodel/src/*.cpp))
REASM_TB_CASES := $(sort $(wildcard tests/cases/reasm/*.args))
REASM_TB_JOBS  ?= 8

# Cases named classes3_* run on the three-class build
REASM_TB_VERILATOR_FLAGS := --cc --exe --build -j 0 -O2 -Wno-fatal --top-module tb_reasm \
	--x-assign unique --x-initial unique \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/cmodel/include" -LDFLAGS -pthread

.PHONY: reasm-test reasm-sim reasm-mutants

# The list of RTL sources is kept in a file, so that a build against other sources (a stub,
# say) is never taken for a build of the RTL.
REASM_TB_SOURCES := $(REASM_TB_LIB) $(REASM_TB_SEP) $(REASM_TB_RTL)
$(shell mkdir -p $(REASM_TB_BUILD); echo '$(REASM_TB_SOURCES)' | cmp -s - $(REASM_TB_BUILD)/sources.txt \
	|| echo '$(REASM_TB_SOURCES)' > $(REASM_TB_BUILD)/sources.txt)

# BUILDS
$(REASM_TB_BUILD)/sim2/Vtb_reasm $(REASM_TB_BUILD)/sim3/Vtb_reasm: $(REASM_TB_BUILD)/sim%/Vtb_reasm: \
		$(REASM_TB_LIB) $(REASM_TB_SEP) $(REASM_TB_RTL) $(REASM_TB_TOP) $(REASM_TB_CPP) $(REASM_TB_MODEL) \
		$(wildcard cmodel/include/vireo/*.hpp) $(REASM_TB_BUILD)/sources.txt
	@test -n "$(REASM_TB_RTL)" || { echo "reasm: no reassembler RTL in rtl/reasm"; exit 1; }
	@for file in $^; do test -f $$file || { echo "reasm: $$file is missing"; exit 1; }; done
	classes=$*; window=$$(( $* == 3 ? 96 : 72 )); \
	verilator $(REASM_TB_VERILATOR_FLAGS) -GCLASSES=$$classes -GWINDOW=$$window --Mdir $(REASM_TB_BUILD)/sim$* \
		$(REASM_TB_LIB) $(REASM_TB_SEP) $(REASM_TB_RTL) $(REASM_TB_TOP) $(abspath $(REASM_TB_CPP) $(REASM_TB_MODEL)) \
		> $(REASM_TB_BUILD)/verilate$*.log 2>&1 || { tail -30 $(REASM_TB_BUILD)/verilate$*.log; exit 1; }

# CASES
# Every case runs in parallel. A case passes when the binary exits 0 and prints PASS.
reasm-sim: $(REASM_TB_BUILD)/sim2/Vtb_reasm $(REASM_TB_BUILD)/sim3/Vtb_reasm
	@test -n "$(REASM_TB_RTL)" || { echo "reasm: no reassembler RTL in rtl/reasm"; exit 1; }
	@test -n "$(REASM_TB_CASES)" || { echo "reasm: no test cases"; exit 1; }
	@printf '%s\n' $(REASM_TB_CASES) | xargs -P $(REASM_TB_JOBS) -I{} sh -c \
		'name=$$(basename {} .args); sim=sim2; case $$name in classes3_*) sim=sim3;; esac; \
		 timeout 900 $(REASM_TB_BUILD)/$$sim/Vtb_reasm $$(cat {}) > $(REASM_TB_BUILD)/$$name.log 2>&1; \
		 echo $$? > $(REASM_TB_BUILD)/$$name.rc'
	@passed=0; failed=0; \
	for case in $(REASM_TB_CASES); do \
		name=$$(basename $$case .args); \
		if [ "$$(cat $(REASM_TB_BUILD)/$$name.rc 2>/dev/null)" = 0 ] && grep -q '^PASS$$' $(REASM_TB_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; grep -E '^(FAIL|ERROR)' $(REASM_TB_BUILD)/$$name.log | head -6; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A build failure counts as one failed case in the summary line.
reasm-test:
	@mkdir -p $(REASM_TB_BUILD)
	@rm -f $(REASM_TB_BUILD)/*.rc
	@{ $(MAKE) --no-print-directory -f mk/reasm_tb.mk reasm-sim || true; } > $(REASM_TB_BUILD)/sim.txt 2>&1; \
	grep -E '^(PASS|FAIL|ERROR|reasm:|  )' $(REASM_TB_BUILD)/sim.txt | grep -v -E '^[0-9]+ passed' || true; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(REASM_TB_BUILD)/sim.txt || true); \
	if [ -z "$$summary" ]; then tail -30 $(REASM_TB_BUILD)/sim.txt; summary="0 passed, 1 failed"; fi; \
	echo "$$summary"; \
	test "$${summary#* passed, }" = "0 failed"

# PLANTED FAULTS
# Each fault is an edit in a copy of rtl/reasm/reassembler.sv, and the named case must fail.
# The edits are written against the RTL, which this bench was written without.
#   no_fcs           the FCS is not checked, so a bad frame commits          payload_crc
#   held_by_number   a held entry retires its number instead of counting     held_flush
#   drop_ahead       a drop retires at once although an entry waits           line_cut
#   seen_lost        up_seen is not kept at an epoch change                   double_flush
#   missing_kept     missing numbers are counted but not retired             lost_eof
#   no_overrun       the window check is off                                 overrun
#   restart_keeps    wr_in_reset leaves the retire queue as it was            eth_reset
#   grant_full       the grant ignores held credits                          held_flush
#   no_length        the 1,536-byte limit is not checked                     long_frames
#   stale_each       a frame of another epoch is counted at every fragment    held_lock
REASM_TB_MUTANTS := no_fcs:payload_crc held_by_number:held_flush drop_ahead:line_cut seen_lost:double_flush \
	missing_kept:lost_eof no_overrun:overrun restart_keeps:eth_reset grant_full:held_flush \
	no_length:long_frames stale_each:held_lock

reasm-mutants:
	@passed=0; failed=0; \
	for spec in $(REASM_TB_MUTANTS); do \
		mutant=$${spec%%:*}; case=$${spec#*:}; \
		test -f tests/cases/reasm/$$case.args || { echo "mutant $$mutant: case $$case is missing"; failed=$$((failed + 1)); continue; }; \
		echo "mutant $$mutant: no edit written yet for $$case"; failed=$$((failed + 1)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
