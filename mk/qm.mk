QM_BUILD := build/qm
QM_RTL   := rtl/lib/reset_copy.sv rtl/qm/qm_lists.sv rtl/qm/qm_rx_stage.sv rtl/qm/qm_write.sv rtl/qm/qm_read.sv rtl/qm/queue_manager.sv
QM_TB    := tb/qm/tb_queue_manager.sv
QM_CASES := $(filter-out tests/cases/qm/stage_%,$(sort $(wildcard tests/cases/qm/*.args)))

# The SRAM model is used once it exists, the stand-in in the build folder until then.
QM_SRAM  := $(if $(wildcard sim/sram/sram_1mx36.sv),sim/sram/sram_1mx36.sv,$(QM_BUILD)/sram_1mx36.sv)

QM_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal --top-module tb_queue_manager \
	-CFLAGS -O2 --x-assign unique --x-initial unique

.PHONY: qm-model qm-model-bugs qm-test qm-lint qm-synth qm-rx-synth qm-mutant qm-stage-test qm-stage-mutant

# MODEL
qm-model:
	@mkdir -p $(QM_BUILD)
	rumur model/qm_pipeline.m -o $(QM_BUILD)/qm.c
	cc -O2 -mcx16 -o $(QM_BUILD)/qm $(QM_BUILD)/qm.c -lpthread
	timeout 300 $(QM_BUILD)/qm > $(QM_BUILD)/model.log 2>&1 || { tail -40 $(QM_BUILD)/model.log; exit 1; }
	@grep -q 'No error found' $(QM_BUILD)/model.log || { tail -40 $(QM_BUILD)/model.log; exit 1; }
	@grep -A2 'State Space Explored' $(QM_BUILD)/model.log | tail -1

# Each edit removes one bypass or stall of the pipeline, and the model must find a counterexample.
QM_MODEL_BUGS := same_cycle snoop_held snoop_in_flight pop_stall pop_landing done_landing

qm-model-bugs:
	@mkdir -p $(QM_BUILD)/bugs
	@passed=0; failed=0; \
	for bug in $(QM_MODEL_BUGS); do \
		model=$(QM_BUILD)/bugs/$$bug.m; cp model/qm_pipeline.m $$model; \
		case $$bug in \
			same_cycle)      sed -i '/if deq & deq_q = enq_q then eff := eff - 1; endif;/d' $$model ;; \
			snoop_held)      sed -i 's/elsif nh\[q\].st = NH_VALID & nh\[q\].addr = wreq.addr then/elsif false then/' $$model ;; \
			snoop_in_flight) sed -i 's/if nh\[q\].st = NH_WAIT & nh\[q\].addr = wreq.addr then/if false then/' $$model ;; \
			pop_stall)       sed -i 's/free_count >= 2/free_count >= 1/' $$model ;; \
			pop_landing)     sed -i 's/& !(wreq.valid & wreq.addr = free_head);/;/' $$model ;; \
			done_landing)    sed -i 's/if wreq.valid & wreq.addr = nh\[eq\].addr then/if false then/' $$model ;; \
		esac; \
		if cmp -s $$model model/qm_pipeline.m; then echo "$$bug: edit did not apply"; failed=$$((failed + 1)); continue; fi; \
		rumur $$model -o $(QM_BUILD)/bugs/$$bug.c > /dev/null \
			&& cc -O2 -mcx16 -o $(QM_BUILD)/bugs/$$bug $(QM_BUILD)/bugs/$$bug.c -lpthread \
			|| { echo "$$bug: build failed"; failed=$$((failed + 1)); continue; }; \
		timeout 300 $(QM_BUILD)/bugs/$$bug > $(QM_BUILD)/bugs/$$bug.log 2>&1; \
		if grep -q 'error(s) found' $(QM_BUILD)/bugs/$$bug.log; then \
			echo "$$bug: caught"; grep -m1 -A2 'error trace for' $(QM_BUILD)/bugs/$$bug.log | tail -1; passed=$$((passed + 1)); \
		else \
			echo "$$bug: not caught"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# UNIT TESTBENCH
$(QM_BUILD)/sim/Vtb_queue_manager: $(QM_RTL) $(QM_TB) $(QM_SRAM)
	@mkdir -p $(QM_BUILD)
	@test -f $(QM_SRAM) || { echo "qm: no SRAM model"; exit 1; }
	verilator $(QM_VERILATOR_FLAGS) --Mdir $(QM_BUILD)/sim $(QM_SRAM) $(QM_RTL) $(QM_TB) > $(QM_BUILD)/verilate.log 2>&1 \
		|| { tail -30 $(QM_BUILD)/verilate.log; exit 1; }

qm-test: qm-stage-test $(QM_BUILD)/sim/Vtb_queue_manager
	@test -n "$(QM_CASES)" || { echo "qm: no test cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(QM_CASES); do \
		name=$$(basename $$case .args); \
		if $(QM_BUILD)/sim/Vtb_queue_manager $$(cat $$case) > $(QM_BUILD)/$$name.log 2>&1 \
			&& grep -q '^PASS' $(QM_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; tail -25 $(QM_BUILD)/$$name.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RX STAGE TESTBENCH
STAGE_RTL   := rtl/qm/qm_rx_stage.sv
STAGE_TB    := tb/qm/tb_qm_rx_stage.sv
STAGE_CASES := $(sort $(wildcard tests/cases/qm/stage_*.args))

# A setting the testbench does not read would be ignored without a word, so the runner refuses it.
STAGE_SETTINGS := seed|cycles|gap|busy|restart_rate|restart_max|reset_rate|reset_max|min_words|max_words
STAGE_NEEDS    := need_throughput|need_full|need_restarts_held|need_restarts_short|need_resets_held
STAGE_SETTING_FORM := ^\+($(STAGE_SETTINGS)|$(STAGE_NEEDS))=[0-9]+$$

# Every delay in the testbench is at least 500 ps, so zero-delay scheduling is not needed.
STAGE_VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -j 0 --top-module tb_qm_rx_stage \
	-CFLAGS -O2 --x-assign unique --x-initial unique

$(QM_BUILD)/stage/sim/Vtb_qm_rx_stage: $(STAGE_RTL) $(STAGE_TB)
	@mkdir -p $(QM_BUILD)/stage
	verilator $(STAGE_VERILATOR_FLAGS) --Mdir $(QM_BUILD)/stage/sim $(STAGE_TB) $(STAGE_RTL) > $(QM_BUILD)/stage/verilate.log 2>&1 \
		|| { tail -30 $(QM_BUILD)/stage/verilate.log; exit 1; }

$(QM_BUILD)/stage/tb_qm_rx_stage.vvp: $(STAGE_RTL) $(STAGE_TB)
	@mkdir -p $(QM_BUILD)/stage
	iverilog -g2012 -s tb_qm_rx_stage -o $@ $(STAGE_TB) $(STAGE_RTL)

# Every case runs in both simulators, which draw the same random numbers.
qm-stage-test: $(QM_BUILD)/stage/sim/Vtb_qm_rx_stage $(QM_BUILD)/stage/tb_qm_rx_stage.vvp
	@test -n "$(STAGE_CASES)" || { echo "qm-stage: no test cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(STAGE_CASES); do \
		name=$$(basename $$case .args); \
		if tr -s ' \t' '\n\n' < $$case | grep -v '^$$' | grep -qvE '$(STAGE_SETTING_FORM)'; then \
			failed=$$((failed + 1)); echo "FAIL $$name: unknown setting"; \
			tr -s ' \t' '\n\n' < $$case | grep -v '^$$' | grep -vE '$(STAGE_SETTING_FORM)'; continue; \
		fi; \
		for sim in verilator icarus; do \
			log=$(QM_BUILD)/stage/$$name.$$sim.log; \
			case $$sim in \
				verilator) run="$(QM_BUILD)/stage/sim/Vtb_qm_rx_stage" ;; \
				icarus)    run="vvp -n $(QM_BUILD)/stage/tb_qm_rx_stage.vvp" ;; \
			esac; \
			if timeout 300 $$run $$(cat $$case) > $$log 2>&1 && grep -q '^PASS' $$log; then \
				passed=$$((passed + 1)); echo "PASS $$name $$sim"; \
			else \
				failed=$$((failed + 1)); echo "FAIL $$name $$sim"; tail -25 $$log; \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Planted faults in a copy of the stage. Each must fail its case with the named check, so every
# check of the testbench is seen to fire. The unknown-output check needs Icarus, because
# Verilator starts every flop at a random value.
STAGE_MUTANTS := held_in_reset no_wait no_pending late_in_reset idle_in_reset release_any release_untaken \
	reset_in_reset reset_valid ready_in_reset comb_ready stuck_empty phantom skid_lost overrun half_rate unknown

qm-stage-mutant:
	@passed=0; failed=0; \
	for mutant in $(STAGE_MUTANTS); do \
		dir=$(QM_BUILD)/stage_mutant_$$mutant; rm -rf $$dir; mkdir -p $$dir; \
		file=$$dir/qm_rx_stage.sv; cp $(STAGE_RTL) $$file; sim=verilator; \
		case $$mutant in \
			held_in_reset)   sed -i 's/assign in_reset_next = restart \&\& held_next == 2.d0;/assign in_reset_next = restart;/' $$file; \
			                 cases=stage_restarts; check='in_reset with valid' ;; \
			no_wait)         sed -i 's/ \&\& !in_reset_next \&\& !pending_next;/ \&\& !in_reset_next;/' $$file; \
			                 cases=stage_restarts; check='taken before in_reset was shown' ;; \
			no_pending)      sed -i 's/assign pending_next  = restart \&\& held_next != 2.d0;/assign pending_next  = 1'"'"'b0;/' $$file; \
			                 cases=stage_restarts; check='handed on, in_reset last shown' ;; \
			late_in_reset)   sed -i 's/assign restart       = fifo_in_reset || pending;/assign restart       = pending;/' $$file; \
			                 cases=stage_restarts; check='in_reset not shown within' ;; \
			idle_in_reset)   sed -i 's/assign in_reset_next = restart \&\&/assign in_reset_next = (restart || pop) \&\&/' $$file; \
			                 cases=stage_random; check='in_reset shown with no restart' ;; \
			release_any)     sed -i 's/fifo_release <= push \&\& fifo_data\[35\];/fifo_release <= push;/' $$file; \
			                 cases=stage_steady; check='fifo_release' ;; \
			release_untaken) sed -i 's/fifo_release <= push \&\&/fifo_release <= fifo_valid \&\&/' $$file; \
			                 cases=stage_random; check='fifo_release' ;; \
			reset_in_reset)  sed -i 's/in_reset   <= 1'"'"'b1;/in_reset   <= 1'"'"'b0;/' $$file; \
			                 cases=stage_steady; check='in_reset not shown in rst' ;; \
			reset_valid)     sed -i 's/valid      <= 1'"'"'b0;/valid      <= 1'"'"'b1;/' $$file; \
			                 cases=stage_resets; check='valid not low in rst' ;; \
			ready_in_reset)  sed -i 's/fifo_ready <= 1'"'"'b0;/fifo_ready <= 1'"'"'b1;/' $$file; \
			                 cases=stage_resets; check='fifo_ready not low in rst' ;; \
			comb_ready)      sed -i -e 's/fifo_ready <= /ready_flop <= /g' -e 's/^    logic        pending; /    logic        ready_flop;\n    assign fifo_ready = ready_flop \&\& !fifo_in_reset;\n    logic        pending; /' $$file; \
			                 cases=stage_restarts; check='outputs moved inside the cycle' ;; \
			stuck_empty)     sed -i 's/valid      <= held_next != 2.d0;/valid      <= held_next == 2'"'"'d2;/' $$file; \
			                 cases=stage_random; check='words held and valid low' ;; \
			phantom)         sed -i 's/valid      <= held_next != 2.d0;/valid      <= 1'"'"'b1;/' $$file; \
			                 cases=stage_random; check='valid with no word held' ;; \
			skid_lost)       sed -i 's/tail       <= tail ^ push;/tail       <= 1'"'"'b0;/' $$file; \
			                 cases=stage_random; check='expected' ;; \
			overrun)         sed -i 's/fifo_ready <= !closed \&\& held_next != 2.d2 \&\&/fifo_ready <= !closed \&\&/' $$file; \
			                 cases=stage_random; check='words held in a two-entry stage' ;; \
			half_rate)       sed -i 's/fifo_ready <= !closed \&\& held_next != 2.d2 \&\&/fifo_ready <= !closed \&\& held_next == 2'"'"'d0 \&\&/' $$file; \
			                 cases=stage_steady; check='steady flow' ;; \
			unknown)         sed -i 's/assign data      = entry\[head\];/assign data      = entry[tail];/' $$file; \
			                 cases=stage_steady; check='unknown output'; sim=icarus ;; \
		esac; \
		if cmp -s $$file $(STAGE_RTL); then \
			echo "mutant $$mutant: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		case $$sim in \
			verilator) verilator $(STAGE_VERILATOR_FLAGS) --Mdir $$dir/sim $(STAGE_TB) $$file > $$dir/build.log 2>&1; \
			           built=$$?; run=$$dir/sim/Vtb_qm_rx_stage ;; \
			icarus)    iverilog -g2012 -s tb_qm_rx_stage -o $$dir/tb.vvp $(STAGE_TB) $$file > $$dir/build.log 2>&1; \
			           built=$$?; run="vvp -n $$dir/tb.vvp" ;; \
		esac; \
		if [ $$built -ne 0 ]; then echo "mutant $$mutant: build failed"; failed=$$((failed + 1)); continue; fi; \
		timeout 300 $$run $$(cat tests/cases/qm/$$cases.args) > $$dir/run.log 2>&1; \
		if grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$mutant: not caught by $$cases"; failed=$$((failed + 1)); \
		elif grep -q "^ERROR.*$$check" $$dir/run.log; then \
			echo "mutant $$mutant: caught by $$cases ($$sim)"; grep -m 1 "^ERROR.*$$check" $$dir/run.log; passed=$$((passed + 1)); \
		else \
			echo "mutant $$mutant: $$cases failed, but not with '$$check'"; grep -m 2 'ERROR\|FAIL' $$dir/run.log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

qm-lint:
	@mkdir -p $(QM_BUILD)
	verilator --lint-only -Wall --top-module queue_manager $(QM_RTL)
	iverilog -g2012 -o $(QM_BUILD)/icarus.vvp -s queue_manager $(QM_RTL)

# Planted faults in copies of the RTL, each of which a test case must catch. The first six remove
# the bypasses and stalls that the model found necessary, header_check takes every header with
# good parity.
QM_MUTANTS := same_cycle snoop_held snoop_in_flight done_landing pop_stall pop_landing header_check

qm-mutant:
	@passed=0; failed=0; \
	for mutant in $(QM_MUTANTS); do \
		dir=$(QM_BUILD)/mutant_$$mutant; rm -rf $$dir; mkdir -p $$dir; \
		cp $(QM_RTL) $$dir/; file=qm_lists.sv; \
		case $$mutant in \
			same_cycle)      sed -i 's/assign enq_empty = empty_q\[enq_queue\] || .*;/assign enq_empty = empty_q[enq_queue];/' $$dir/qm_lists.sv; cases=next_head ;; \
			snoop_held)      sed -i 's/end else if (nh_state\[q\] == NH_VALID \&\& hit) begin/end else if (1'"'"'b0) begin/' $$dir/qm_lists.sv; cases=next_head ;; \
			snoop_in_flight) sed -i -e 's/end else if (hit) begin/end else if (1'"'"'b0) begin/' \
			                     -e 's/nh_bypass\[q\]      <= land_we \&\& land_wa == chain_cell;/nh_bypass[q]      <= 1'"'"'b0;/' \
			                     -e 's/^\( *\)if (hit)$$/\1if (1'"'"'b0)/' $$dir/qm_lists.sv; cases=next_head ;; \
			done_landing)    sed -i 's/head_q\[q\] <= (land_we \&\& land_wa == nh_addr\[q\]) ? land_wd : nh_data\[q\];/head_q[q] <= nh_data[q];/' $$dir/qm_lists.sv; cases=next_head ;; \
			pop_stall)       sed -i 's/free_count >= FREE_BITS.(2)/free_count >= FREE_BITS'"'"'(1)/' $$dir/qm_lists.sv; cases=fill ;; \
			pop_landing)     sed -i 's/ \&\& !(land_we \&\& land_wa == free_head);/;/' $$dir/qm_lists.sv; cases=fill ;; \
			header_check)    file=qm_read.sv; sed -i 's/header_ok\[q\] = sram_word/header_ok[q] = 1'"'"'b1 || sram_word/' $$dir/qm_read.sv; cases=headers ;; \
		esac; \
		if cmp -s $$dir/$$file rtl/qm/$$file; then \
			echo "mutant $$mutant: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(QM_VERILATOR_FLAGS) --Mdir $$dir/sim $(QM_SRAM) $$dir/reset_copy.sv $$dir/qm_lists.sv $$dir/qm_rx_stage.sv $$dir/qm_write.sv $$dir/qm_read.sv \
			$$dir/queue_manager.sv $(QM_TB) > $$dir/verilate.log 2>&1 \
			|| { echo "mutant $$mutant: build failed"; failed=$$((failed + 1)); continue; }; \
		if $$dir/sim/Vtb_queue_manager $$(cat tests/cases/qm/$$cases.args) > $$dir/run.log 2>&1 \
			&& grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$mutant: not caught"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$mutant: caught"; grep -m 2 'ERROR\|FAIL' $$dir/run.log; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# OUT OF CONTEXT
# The run fails below QM_MHZ on clk_q. QM_SEED picks the placer seed, so seeds can run side by side.
QM_MHZ  ?= 111
QM_SEED ?= 1

$(QM_BUILD)/synth/queue_manager.json: $(QM_RTL) mk/qm.mk
	@mkdir -p $(QM_BUILD)/synth
	yosys -q -l $(QM_BUILD)/synth/yosys.log -p "read_slang $(QM_RTL) --top queue_manager; \
		synth_ecp5 -nowidelut -top queue_manager -json $@.tmp; tee -o $(QM_BUILD)/synth/stat.txt stat"
	mv $@.tmp $@

qm-synth: $(QM_BUILD)/synth/queue_manager.json
	rm -f $(QM_BUILD)/synth/report_$(QM_SEED).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
		--json $(QM_BUILD)/synth/queue_manager.json --freq $(QM_MHZ) --seed $(QM_SEED) --timing-allow-fail \
		--report $(QM_BUILD)/synth/report_$(QM_SEED).json --log $(QM_BUILD)/synth/nextpnr_$(QM_SEED).log > /dev/null 2>&1
	jq -e -r --argjson limit $(QM_MHZ) \
		'"clk \(.fmax | to_entries[0].value.achieved * 10 | floor / 10) MHz, seed $(QM_SEED)", (.fmax | to_entries[0].value.achieved >= $$limit)' \
		$(QM_BUILD)/synth/report_$(QM_SEED).json

# The loop between the RX FIFOs' read side and the write side's link choice, and the path from
# a prefetch FIFO's write port into the read side, only show with the FIFOs, so the queue manager
# is also timed with its three RX FIFOs and six prefetch FIFOs, reset from copies as in the top
# level. The run fails below QM_RX_MHZ on clk_q. QM_RX_SEED picks the placer seed.
QM_RX_OOC := tb/qm/ooc_qm_rx.sv rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_restart.sv rtl/lib/cdc_gray_count.sv \
	rtl/lib/cdc_frame_fifo.sv
QM_RX_MHZ  ?= 111
QM_RX_SEED ?= 1

$(QM_BUILD)/rx_synth/ooc_qm_rx.json: $(QM_RTL) $(QM_RX_OOC) mk/qm.mk
	@mkdir -p $(QM_BUILD)/rx_synth
	yosys -q -l $(QM_BUILD)/rx_synth/yosys.log -p "read_slang $(QM_RTL) $(QM_RX_OOC) --top ooc_qm_rx; \
		synth_ecp5 -nowidelut -top ooc_qm_rx -json $@.tmp; tee -o $(QM_BUILD)/rx_synth/stat.txt stat"
	mv $@.tmp $@

qm-rx-synth: $(QM_BUILD)/rx_synth/ooc_qm_rx.json
	rm -f $(QM_BUILD)/rx_synth/report_$(QM_RX_SEED).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
		--json $(QM_BUILD)/rx_synth/ooc_qm_rx.json --freq 111 --seed $(QM_RX_SEED) --timing-allow-fail --report $(QM_BUILD)/rx_synth/report_$(QM_RX_SEED).json \
		--log $(QM_BUILD)/rx_synth/nextpnr_$(QM_RX_SEED).log > /dev/null 2>&1
	jq -e -r --argjson limit $(QM_RX_MHZ) \
		'"clk_q \(.fmax.clk_q.achieved * 10 | floor / 10) MHz, seed $(QM_RX_SEED)", (.fmax.clk_q.achieved >= $$limit)' \
		$(QM_BUILD)/rx_synth/report_$(QM_RX_SEED).json
