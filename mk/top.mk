BUILD ?= build
TOP_BUILD := $(BUILD)/top
TOP_BIN   := $(TOP_BUILD)/sim/Vtb_top
TOP_JOBS  ?= 15
TOP_TIMEOUT ?= 900

TOP_TB := tb/top/tb_top_pkg.sv tb/top/display_source.sv tb/top/camera_port.sv tb/top/camera_monitor.sv \
	tb/top/rgmii_port.sv tb/top/loopback.sv tb/top/tb_top.sv
TOP_CPP   := tb/top/far_end.cpp $(sort $(wildcard cmodel/src/*.cpp))
TOP_CASES := $(sort $(wildcard tests/cases/top/*.args))
TOP_LONG_CASES := $(sort $(wildcard tests/cases/top/long/*.args))

# Units not yet in rtl/files.f are found by module name. The ECLKBRIDGECS stand-in in
# tb/top/stand_in is searched last, so a model in sim/ecp5 takes its place once it exists.
TOP_LIBRARY := $(addprefix -y ,$(filter-out rtl/top,$(sort $(patsubst %/,%,$(dir $(wildcard rtl/*/*.sv))))) sim/ecp5 tb/top/stand_in)
TOP_DEPENDS := $(TOP_TB) $(TOP_CPP) $(wildcard rtl/*/*.sv sim/ecp5/*.v cmodel/include/vireo/*.hpp) \
	sim/sram/sram_1mx36.sv rtl/files.f

TOP_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	--top-module tb_top +libext+.v+.sv $(TOP_LIBRARY) -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/cmodel/include"

.PHONY: top-build top-smoke top-long top-fourstate top-coverage top-selftest

# SHORT-RASTER COPY OF THE TOP LEVEL
# The display aligner dwells for a whole 720p vertical blanking at each phase, which takes
# 30 to 55 ms. The short raster's blanking fits in 2^10 words, as in the display unit's own
# testbench. Verilator takes no defparam below the first level, so the short-raster build
# uses a copy of hub_top.sv with the two parameters set on the aligner instance.
TOP_ALIGN_SHORT := \#(.DWELL_LOG2(10), .RASTER_TIMEOUT_LOG2(12))

$(TOP_BUILD)/rtl/hub_top.sv: rtl/top/hub_top.sv
	@mkdir -p $(@D)
	sed 's/^\( *\)display_align aligner (/\1display_align $(TOP_ALIGN_SHORT) aligner (/' $< > $@
	@! cmp -s $< $@ || { echo "top: no 'display_align aligner (' line in hub_top.sv to shorten"; rm -f $@; exit 1; }

$(TOP_BUILD)/files.f: rtl/files.f
	@mkdir -p $(@D)
	sed 's#^rtl/top/hub_top.sv$$#$(TOP_BUILD)/rtl/hub_top.sv#' $< > $@
	@grep -q '^$(TOP_BUILD)/rtl/hub_top.sv$$' $@ || { echo "top: rtl/files.f has no rtl/top/hub_top.sv line"; exit 1; }

# BUILD
$(TOP_BIN): $(TOP_DEPENDS) $(TOP_BUILD)/rtl/hub_top.sv $(TOP_BUILD)/files.f
	@test -f sim/ecp5/ECLKBRIDGECS.v || echo "top: sim/ecp5 has no ECLKBRIDGECS model, using tb/top/stand_in"
	verilator $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_BUILD)/sim -o Vtb_top sim/sram/sram_1mx36.sv \
		-f $(TOP_BUILD)/files.f $(TOP_TB) $(TOP_CPP) > $(TOP_BUILD)/verilate.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/verilate.log; exit 1; }

# The full-length build keeps the RTL as it is.
TOP_LONG_BIN := $(TOP_BUILD)/sim_long/Vtb_top

$(TOP_LONG_BIN): $(TOP_DEPENDS)
	@mkdir -p $(TOP_BUILD)
	verilator $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_BUILD)/sim_long -o Vtb_top sim/sram/sram_1mx36.sv \
		-f rtl/files.f $(TOP_TB) $(TOP_CPP) > $(TOP_BUILD)/verilate_long.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/verilate_long.log; exit 1; }

top-build: $(TOP_BIN)

# SCENARIOS
# Each case file holds the plusargs of one run. A scenario passes when the run exits
# cleanly and every check in it passes. The self-test runs put the checks against a
# behavioural loopback with the model's hub end. A run named planted_* carries a fault in
# the testbench's own reference or in the loopback, and passes only when the check named by
# its +planted_check plusarg fails.
TOP_SELFTEST := $(sort $(wildcard tests/cases/top/selftest/*.args))

define top_run_cases
	@mkdir -p $(2)
	@test -n "$(1)" || { echo "top: no scenario files"; exit 1; }
	@printf '%s\n' $(1) | xargs -P $(TOP_JOBS) -I{} sh -c 'name=$$(basename {} .args); \
		timeout $(4) $(3) $$(cat {}) +scenario=$$name > $(2)/$$name.log 2>&1; \
		echo "exit status $$?" >> $(2)/$$name.log'
endef

define top_summary
	@passed=0; failed=0; \
	for case in $(1); do \
		name=$$(basename $$case .args); log=$(2)/$$name.log; \
		case $$name in \
		planted_*) \
			expected=$$(grep -o 'planted_check=[a-z_]*' $$case | cut -d= -f2); \
			if [ -n "$$expected" ] && grep -q '^RESULT FAIL' $$log && grep -q '^exit status 1$$' $$log \
				&& grep -q "^FAIL $$expected" $$log; then \
				passed=$$((passed + 1)); echo "PASS $$name is rejected by $$expected"; \
				grep -m 1 "^FAIL $$expected" $$log | cut -c 1-160 | sed 's/^/    /' || true; \
			else \
				failed=$$((failed + 1)); echo "FAIL $$name was not rejected"; \
				grep -E '^exit status' $$log | sed 's/^/    /' || true; \
			fi ;; \
		*) \
			if grep -q '^RESULT PASS' $$log && grep -q '^exit status 0$$' $$log; then \
				passed=$$((passed + 1)); echo "PASS $$name"; \
			else \
				failed=$$((failed + 1)); echo "FAIL $$name"; \
				grep -E '^FAIL|^%Error|^exit status' $$log | head -40 | cut -c 1-200 | sed 's/^/    /' || true; \
			fi ;; \
		esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# A hub scenario passes when every check passes or every failing check is a listed miss of
# tests/cases/top/known_misses.txt. A listed miss that no longer fails fails the run, so the list
# stays current.
top-smoke: $(TOP_BIN)
	$(call top_run_cases,$(TOP_CASES) $(TOP_SELFTEST),$(TOP_BUILD)/smoke,$(TOP_BIN),$(TOP_TIMEOUT))
	$(call top_summary,$(TOP_SELFTEST),$(TOP_BUILD)/smoke)
	python3 scripts/top_verdict.py tests/cases/top/known_misses.txt $(TOP_BUILD)/smoke $(TOP_CASES)

top-selftest: $(TOP_BIN)
	$(call top_run_cases,$(TOP_SELFTEST),$(TOP_BUILD)/selftest,$(TOP_BIN),$(TOP_TIMEOUT))
	$(call top_summary,$(TOP_SELFTEST),$(TOP_BUILD)/selftest)

# FULL LENGTH, outside CI
# Output is line buffered so that +progress_us shows in the log while the case runs. A case
# simulates 120 to 147 ms, up to 2.7 hours of a whole core and several times that on a shared
# machine, so the limit only guards against a hung run.
TOP_LONG_TIMEOUT ?= 86400

top-long: $(TOP_LONG_BIN)
	$(call top_run_cases,$(TOP_LONG_CASES),$(TOP_BUILD)/long,stdbuf -oL $(TOP_LONG_BIN),$(TOP_LONG_TIMEOUT))
	$(call top_summary,$(TOP_LONG_CASES),$(TOP_BUILD)/long)

# FOUR-STATE RESET RUN
# The run must pass as it stands and must reject an X or a Z planted on a control output.
TOP_ICARUS_LIBRARY := $(subst -y ,-y,$(TOP_LIBRARY)) -Y.v -Y.sv

top-fourstate:
	@mkdir -p $(TOP_BUILD)/fourstate
	iverilog -g2012 -o $(TOP_BUILD)/fourstate/tb.vvp -s tb_fourstate $(TOP_ICARUS_LIBRARY) \
		-f rtl/files.f sim/sram/sram_1mx36.sv tb/top/tb_fourstate.sv > $(TOP_BUILD)/fourstate/build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(TOP_BUILD)/fourstate/build.log | head -20; exit 1; }
	@passed=0; failed=0; dir=$(TOP_BUILD)/fourstate; \
	if timeout 900 vvp -n $$dir/tb.vvp > $$dir/run.log 2>&1 && grep -q '^RESULT PASS' $$dir/run.log; then \
		passed=$$((passed + 1)); echo "PASS reset sequence"; \
	else \
		failed=$$((failed + 1)); echo "FAIL reset sequence"; grep -E '^FAIL|error' $$dir/run.log | head -20 || true; \
	fi; \
	for plant in plant_x plant_z; do \
		timeout 900 vvp -n $$dir/tb.vvp +$$plant > $$dir/$$plant.log 2>&1; \
		if grep -q '^RESULT FAIL' $$dir/$$plant.log; then \
			passed=$$((passed + 1)); echo "PASS +$$plant is rejected"; grep -m 1 '^FAIL' $$dir/$$plant.log | sed 's/^/    /' || true; \
		else \
			failed=$$((failed + 1)); echo "FAIL +$$plant was not rejected"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LINE COVERAGE OF rtl/
COVERAGE_BAR ?= 90
TOP_COVERAGE := $(TOP_BUILD)/coverage

$(TOP_COVERAGE)/sim/Vtb_top: $(TOP_DEPENDS) $(TOP_BUILD)/rtl/hub_top.sv $(TOP_BUILD)/files.f
	@mkdir -p $(TOP_COVERAGE)
	verilator $(TOP_VERILATOR_FLAGS) --coverage-line --Mdir $(TOP_COVERAGE)/sim -o Vtb_top \
		sim/sram/sram_1mx36.sv -f $(TOP_BUILD)/files.f $(TOP_TB) $(TOP_CPP) > $(TOP_COVERAGE)/verilate.log 2>&1 \
		|| { tail -40 $(TOP_COVERAGE)/verilate.log; exit 1; }

top-coverage: $(TOP_COVERAGE)/sim/Vtb_top
	@rm -f $(TOP_COVERAGE)/runs/*.dat
	@mkdir -p $(TOP_COVERAGE)/runs
	@printf '%s\n' $(TOP_CASES) | xargs -P $(TOP_JOBS) -I{} sh -c 'name=$$(basename {} .args); \
		timeout $(TOP_TIMEOUT) $(TOP_COVERAGE)/sim/Vtb_top $$(cat {}) +scenario=$$name +keep_going \
		+verilator+coverage+file+$(TOP_COVERAGE)/runs/$$name.dat > $(TOP_COVERAGE)/runs/$$name.log 2>&1; true'
	@for case in $(TOP_CASES); do name=$$(basename $$case .args); \
		test -s $(TOP_COVERAGE)/runs/$$name.dat || { echo "top-coverage: $$name wrote no coverage data"; exit 1; }; \
	done
	verilator_coverage --write $(TOP_COVERAGE)/merged.dat $(TOP_COVERAGE)/runs/*.dat
	verilator_coverage --write-info $(TOP_COVERAGE)/merged.info $(TOP_COVERAGE)/merged.dat
	rm -rf $(TOP_COVERAGE)/annotated
	verilator_coverage --annotate $(TOP_COVERAGE)/annotated --annotate-min 1 $(TOP_COVERAGE)/merged.dat \
		> $(TOP_COVERAGE)/annotate.log
	@awk -F'[:,]' '/^SF:/ { keep = ($$2 ~ /(^|\/)rtl\//); file = $$2 } \
		/^DA:/ && keep { total[file]++; lines++; if ($$3 > 0) { hit[file]++; covered++ } } \
		END { for (f in total) printf "  %-40s %5d of %5d lines\n", f, hit[f], total[f]; \
			if (lines == 0) { print "top-coverage: no rtl/ lines in the coverage data"; exit 1 } \
			printf "rtl/ line coverage: %.1f%% (%d of %d lines), release bar $(COVERAGE_BAR)%%\n", 100 * covered / lines, covered, lines; \
			if (100 * covered < $(COVERAGE_BAR) * lines) { print "top-coverage: below the bar"; exit 1 } }' \
		$(TOP_COVERAGE)/merged.info | tee $(TOP_COVERAGE)/summary.txt
