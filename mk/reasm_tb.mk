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
# Every case runs in parallel. A case passes when the binary exits 0 and prints PASS, or when
# every failing check it prints is listed for it in tests/cases/reasm/known_misses.txt.
reasm-sim: $(REASM_TB_BUILD)/sim2/Vtb_reasm $(REASM_TB_BUILD)/sim3/Vtb_reasm
	@test -n "$(REASM_TB_RTL)" || { echo "reasm: no reassembler RTL in rtl/reasm"; exit 1; }
	@test -n "$(REASM_TB_CASES)" || { echo "reasm: no test cases"; exit 1; }
	@printf '%s\n' $(REASM_TB_CASES) | xargs -P $(REASM_TB_JOBS) -I{} sh -c \
		'name=$$(basename {} .args); sim=sim2; case $$name in classes3_*) sim=sim3;; esac; \
		 timeout 900 $(REASM_TB_BUILD)/$$sim/Vtb_reasm $$(cat {}) > $(REASM_TB_BUILD)/$$name.log 2>&1; \
		 echo $$? > $(REASM_TB_BUILD)/$$name.rc'
	python3 scripts/bench_verdict.py tests/cases/reasm/known_misses.txt $(REASM_TB_BUILD) $(REASM_TB_CASES)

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
# Each fault is a sed script in tests/cases/reasm/mutants, applied to a copy of
# rtl/reasm/reassembler.sv, and the named case must fail on a check. Every command of the script
# must change a line, a build failure is not a catch, and a time-out is not a catch.
#   no_fcs           the FCS is not checked, so a bad frame commits          payload_crc
#   held_by_number   a held entry retires its number instead of counting     held_flush
#   drop_ahead       up_retired follows every drop although an entry waits   line_cut
#   seen_lost        up_seen is not kept at an epoch change                   double_flush
#   probe_kept       a probe leaves the partial frame it names               lost_eof
#   no_overrun       the window check is off                                 overrun
#   restart_keeps    wr_in_reset leaves the retire queue as it was            eth_reset
#   grant_full       the grant ignores held credits                          held_flush
#   no_length        the 1,536-byte limit is not checked                     long_frames
#   stale_each       a frame of another epoch is counted at every fragment    random_1
#
# Listed but not run: missing_kept (missing numbers are counted but not retired) survives every
# case. The next frame of the class retires them as well when it commits or is dropped, so the
# fault shows only while a multi-fragment frame that follows a wholly lost frame is partial.
REASM_TB_MUTANTS := no_fcs:payload_crc held_by_number:held_flush drop_ahead:line_cut seen_lost:double_flush \
	probe_kept:lost_eof no_overrun:overrun restart_keeps:eth_reset grant_full:held_flush \
	no_length:long_frames stale_each:random_1 restart_all_lost:eth_reset_after_release split_at_rise:eth_reset_after_release
REASM_TB_MUTANT_EDITS := tests/cases/reasm/mutants
REASM_TB_MUTANT_JOBS  ?= 5

.PHONY: reasm-mutant-one

# One fault, named by SPEC=mutant:case. The result line goes to result in the mutant's folder.
reasm-mutant-one:
	@mutant=$${SPEC%%:*}; case=$${SPEC#*:}; dir=$(REASM_TB_BUILD)/mutant_$$mutant; edit=$(REASM_TB_MUTANT_EDITS)/$$mutant.sed; \
	rm -rf $$dir; mkdir -p $$dir; \
	if [ ! -f tests/cases/reasm/$$case.args ] || [ ! -f $$edit ]; then \
		echo "FAIL mutant $$mutant: $$case.args or $$edit is missing" > $$dir/result; exit 0; fi; \
	cp $(REASM_TB_RTL) $$dir/; \
	sed -f $$edit rtl/reasm/reassembler.sv > $$dir/reassembler.sv; \
	commands=$$(grep -c '^s' $$edit); changed=$$(diff rtl/reasm/reassembler.sv $$dir/reassembler.sv | grep -c '^>'); \
	if [ "$$changed" -lt "$$commands" ] || [ "$$commands" -eq 0 ]; then \
		echo "FAIL mutant $$mutant: $$changed lines changed by $$commands commands" > $$dir/result; exit 0; fi; \
	if ! $(MAKE) --no-print-directory -f mk/reasm_tb.mk REASM_TB_BUILD=$$dir \
		REASM_TB_RTL="$(patsubst rtl/reasm/%,$$dir/%,$(REASM_TB_RTL))" $$dir/sim2/Vtb_reasm > $$dir/build.log 2>&1; then \
		echo "FAIL mutant $$mutant: build failed, see $$dir/build.log" > $$dir/result; exit 0; fi; \
	timeout 900 $$dir/sim2/Vtb_reasm $$(cat tests/cases/reasm/$$case.args) > $$dir/$$case.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "FAIL mutant $$mutant: $$case timed out" > $$dir/result; \
	elif [ $$rc -ne 0 ] && grep -q '^FAIL  ' $$dir/$$case.log && ! grep -q '^PASS$$' $$dir/$$case.log; then \
		echo "PASS mutant $$mutant: caught by $$case ($$(grep -c '^FAIL  ' $$dir/$$case.log) checks failed)" > $$dir/result; \
	else echo "FAIL mutant $$mutant: $$case passes (exit $$rc)" > $$dir/result; fi

reasm-mutants:
	@printf '%s\n' $(REASM_TB_MUTANTS) | xargs -P $(REASM_TB_MUTANT_JOBS) -I{} \
		$(MAKE) --no-print-directory -f mk/reasm_tb.mk reasm-mutant-one SPEC={}
	@passed=0; failed=0; \
	for spec in $(REASM_TB_MUTANTS); do \
		mutant=$${spec%%:*}; result=$(REASM_TB_BUILD)/mutant_$$mutant/result; \
		if [ -f $$result ]; then cat $$result; else echo "FAIL mutant $$mutant: no result"; fi; \
		if [ -f $$result ] && grep -q '^PASS' $$result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed caught, $$failed not caught"; \
	test $$failed -eq 0
