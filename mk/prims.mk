PRIMS_BUILD   := $(BUILD)/prims
PRIMS_MODELS  := $(sort $(wildcard sim/ecp5/*.v)) sim/sram/sram_1mx36.sv
PRIMS_BENCHES := ehxplll clocks gear71 ddrx1 sram

PRIMS_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ps/1ps -CFLAGS -O2 -Itb/prims

# Extra arguments of each run, and the wrong expectation that each bench must reject.
PRIMS_ARGS_sram := +sram_load=$(CURDIR)/tests/cases/prims/sram_preload.hex
PRIMS_BAD_ehxplll := +step_eighths=2
PRIMS_BAD_clocks  := +high_halves=3
PRIMS_BAD_gear71  := +latency=4
PRIMS_BAD_ddrx1   := +tap_ps=24
PRIMS_BAD_sram    := +read_latency=3

.PHONY: prims-test prims-build sram-figures

prims-build: $(foreach bench,$(PRIMS_BENCHES),$(PRIMS_BUILD)/vl_$(bench)/bench $(PRIMS_BUILD)/tb_$(bench).vvp)

$(PRIMS_BUILD)/vl_%/bench: tb/prims/tb_%.sv tb/prims/check.svh $(PRIMS_MODELS)
	@mkdir -p $(@D)
	verilator $(PRIMS_VERILATOR_FLAGS) --top-module tb_$* --Mdir $(@D) -o bench $< $(PRIMS_MODELS) \
		> $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

$(PRIMS_BUILD)/tb_%.vvp: tb/prims/tb_%.sv tb/prims/check.svh $(PRIMS_MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -Itb/prims -s tb_$* -o $@ $< $(PRIMS_MODELS)

# Every bench runs in both simulators, once as it stands and once with a wrong expectation
# that it must report as a failure.
prims-test: prims-build sram-figures
	@passed=0; failed=0; dir=$(abspath $(PRIMS_BUILD)); \
	for bench in $(PRIMS_BENCHES); do \
		case $$bench in \
			sram) args="$(PRIMS_ARGS_sram)" ;; \
			*) args="" ;; \
		esac; \
		case $$bench in \
			ehxplll) bad="$(PRIMS_BAD_ehxplll)" ;; \
			clocks)  bad="$(PRIMS_BAD_clocks)" ;; \
			gear71)  bad="$(PRIMS_BAD_gear71)" ;; \
			ddrx1)   bad="$(PRIMS_BAD_ddrx1)" ;; \
			sram)    bad="$(PRIMS_BAD_sram)" ;; \
		esac; \
		for simulator in verilator icarus; do \
			if [ $$simulator = verilator ]; then \
				run="$$dir/vl_$$bench/bench"; \
			else \
				run="vvp -n $$dir/tb_$$bench.vvp"; \
			fi; \
			log=$$dir/$$bench.$$simulator.log; \
			if (cd $$dir && timeout 600 $$run $$args) > $$log 2>&1 \
				&& grep -Eq "^tb_$$bench: [1-9][0-9]* passed, 0 failed$$" $$log; then \
				passed=$$((passed + 1)); echo "PASS tb_$$bench $$simulator"; \
			else \
				failed=$$((failed + 1)); echo "FAIL tb_$$bench $$simulator"; tail -20 $$log; \
			fi; \
			if (cd $$dir && timeout 600 $$run $$args $$bad) > $$log.bad 2>&1; then \
				failed=$$((failed + 1)); echo "FAIL tb_$$bench $$simulator accepted $$bad"; \
			elif grep -Eq "^tb_$$bench: [0-9]+ passed, [1-9][0-9]* failed$$" $$log.bad; then \
				passed=$$((passed + 1)); echo "PASS tb_$$bench $$simulator rejects $$bad"; \
			else \
				failed=$$((failed + 1)); echo "FAIL tb_$$bench $$simulator crashed on $$bad"; tail -20 $$log.bad; \
			fi; \
		done; \
	done; \
	echo "prims: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM FIGURES
# The SRAM model's timing parameters must equal the figures table of doc/io_timing.rst. Each
# case in tests/cases/io edits a copy of the note (doc_*) or of the model (model_*) and must be
# rejected with the message on its first line.
SRAM_FIGURES := python3 scripts/sram_figures.py
SRAM_FIGURE_CASES := $(sort $(wildcard tests/cases/io/doc_*.sed tests/cases/io/model_*.sed))

sram-figures:
	$(SRAM_FIGURES) doc/io_timing.rst sim/sram/sram_1mx36.sv
	@test -n "$(SRAM_FIGURE_CASES)" || { echo "sram-figures: no bad-input cases"; exit 1; }
	@mkdir -p $(PRIMS_BUILD)/figures
	@passed=0; failed=0; dir=$(PRIMS_BUILD)/figures; \
	for case in $(SRAM_FIGURE_CASES); do \
		name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
		cp doc/io_timing.rst $$dir/doc.rst; cp sim/sram/sram_1mx36.sv $$dir/model.sv; \
		case $$name in doc_*) target=$$dir/doc.rst ;; *) target=$$dir/model.sv ;; esac; \
		sed -i -f $$case $$target; \
		if cmp -s $$dir/doc.rst doc/io_timing.rst && cmp -s $$dir/model.sv sim/sram/sram_1mx36.sv; then \
			failed=$$((failed + 1)); echo "FAIL $$name: the edit did not apply"; continue; \
		fi; \
		if $(SRAM_FIGURES) $$dir/doc.rst $$dir/model.sv > $$dir/$$name.log 2>&1; then \
			failed=$$((failed + 1)); echo "FAIL $$name was accepted"; \
		elif [ -n "$$expect" ] && grep -qF "$$expect" $$dir/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name is rejected: $$(grep -m1 -F "$$expect" $$dir/$$name.log)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name: no '$$expect'"; cat $$dir/$$name.log; \
		fi; \
	done; \
	echo "sram-figures cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
