BUILD ?= build
SHELL := /bin/bash

REGS_BUILD := $(BUILD)/regs
REGS_LIB   := rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_bus.sv rtl/lib/reset_sync.sv
REGS_RTL   := rtl/regs/reg_pkg.sv rtl/regs/reg_counter.sv rtl/regs/spi_slave.sv rtl/regs/reg_router.sv \
              rtl/regs/reg_global.sv rtl/regs/reg_port_master.sv rtl/regs/reg_port_slave.sv rtl/regs/reg_bus.sv
REGS_TB    := tb/regs/tb_reg_standin.sv tb/regs/tb_reg_bus.sv
REGS_CASES := $(sort $(wildcard tests/cases/regs/*.args))

BLOCKS_RTL   := rtl/regs/reg_count_view.sv rtl/regs/reg_block_q.sv rtl/regs/reg_block_pix.sv \
                rtl/regs/reg_block_rxc.sv rtl/regs/reg_block_pcam.sv rtl/regs/reg_block_eth.sv
BLOCKS_TB    := tb/regs/tb_reg_blocks.sv
BLOCKS_CASES := $(sort $(wildcard tests/cases/regs/blocks/*.args))

SUP_RTL    := rtl/sup/clock_toggle.sv rtl/sup/clock_activity.sv rtl/sup/event_counter_bank.sv rtl/sup/link_supervisor.sv
SUP_TB     := tb/sup/tb_link_supervisor.sv
SUP_CASES  := $(sort $(wildcard tests/cases/sup/*.args))

# INITIALDLY: the benches drive stimulus with nonblocking assignments from tasks, on purpose.
REGS_VFLAGS := --binary --timing -j 0 -Wno-fatal -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ps/1fs -CFLAGS -O2

.PHONY: regs-lint regs-test sup-test regs-mutant regs-block-mutant sup-mutant

# LINT
regs-lint:
	@mkdir -p $(REGS_BUILD)
	verilator --lint-only -Wall --top-module reg_bus $(REGS_LIB) $(REGS_RTL)
	verilator --lint-only -Wall --top-module reg_counter rtl/regs/reg_counter.sv
	for block in reg_block_q reg_block_pix reg_block_rxc reg_block_pcam reg_block_eth; do \
		verilator --lint-only -Wall --top-module $$block $(BLOCKS_RTL) || exit 1; \
	done
	verilator --lint-only -Wall --top-module link_supervisor rtl/lib/cdc_sync_bit.sv $(SUP_RTL)
	verilator --lint-only -Wall --top-module clock_toggle rtl/sup/clock_toggle.sv
	iverilog -g2012 -o $(REGS_BUILD)/reg_bus.vvp -s reg_bus $(REGS_LIB) $(REGS_RTL)
	iverilog -g2012 -o $(REGS_BUILD)/reg_blocks.vvp -s reg_block_q -s reg_block_pix -s reg_block_rxc \
		-s reg_block_pcam -s reg_block_eth $(BLOCKS_RTL)
	iverilog -g2012 -o $(REGS_BUILD)/link_supervisor.vvp -s link_supervisor -s clock_toggle rtl/lib/cdc_sync_bit.sv $(SUP_RTL)

# TESTBENCHES
$(REGS_BUILD)/sim/Vtb_reg_bus: $(REGS_LIB) $(REGS_RTL) $(REGS_TB) mk/regs.mk
	@mkdir -p $(REGS_BUILD)
	verilator $(REGS_VFLAGS) --top-module tb_reg_bus --Mdir $(REGS_BUILD)/sim $(REGS_LIB) $(REGS_RTL) $(REGS_TB) \
		> $(REGS_BUILD)/verilate.log 2>&1 || { tail -30 $(REGS_BUILD)/verilate.log; exit 1; }

$(REGS_BUILD)/blocks_sim/Vtb_reg_blocks: $(BLOCKS_RTL) $(BLOCKS_TB) mk/regs.mk
	@mkdir -p $(REGS_BUILD)
	verilator $(REGS_VFLAGS) --top-module tb_reg_blocks --Mdir $(REGS_BUILD)/blocks_sim $(BLOCKS_RTL) $(BLOCKS_TB) \
		> $(REGS_BUILD)/blocks_verilate.log 2>&1 || { tail -30 $(REGS_BUILD)/blocks_verilate.log; exit 1; }

$(REGS_BUILD)/sup_sim/Vtb_link_supervisor: rtl/lib/cdc_sync_bit.sv $(SUP_RTL) $(SUP_TB) mk/regs.mk
	@mkdir -p $(REGS_BUILD)
	verilator $(REGS_VFLAGS) --top-module tb_link_supervisor --Mdir $(REGS_BUILD)/sup_sim rtl/lib/cdc_sync_bit.sv \
		$(SUP_RTL) $(SUP_TB) > $(REGS_BUILD)/sup_verilate.log 2>&1 || { tail -30 $(REGS_BUILD)/sup_verilate.log; exit 1; }

# Each case file holds the plusargs of one run, which must end with a PASS line.
regs_run_cases = \
	test -n "$(2)" || { echo "$(3): no test cases"; echo "0 passed, 1 failed"; exit 1; }; \
	passed=0; failed=0; \
	for case in $(2); do \
		name=$$(basename $$case .args); \
		if timeout 900 $(1) $$(cat $$case) > $(REGS_BUILD)/$(3)_$$name.log 2>&1 \
			&& grep -q '^PASS' $(REGS_BUILD)/$(3)_$$name.log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name"; grep -m 10 'FAIL' $(REGS_BUILD)/$(3)_$$name.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

regs-test: $(REGS_BUILD)/sim/Vtb_reg_bus $(REGS_BUILD)/blocks_sim/Vtb_reg_blocks
	@$(call regs_run_cases,$(REGS_BUILD)/sim/Vtb_reg_bus,$(REGS_CASES),regs)
	@$(call regs_run_cases,$(REGS_BUILD)/blocks_sim/Vtb_reg_blocks,$(BLOCKS_CASES),blocks)

sup-test: $(REGS_BUILD)/sup_sim/Vtb_link_supervisor
	@$(call regs_run_cases,$(REGS_BUILD)/sup_sim/Vtb_link_supervisor,$(SUP_CASES),sup)

# PLANTED FAULTS
# Each fault is planted in a copy of one file and must make the named case fail.
REGS_MUTANTS := irq_priority:reg_global.sv:busy \
                tag_check:reg_port_master.sv:busy \
                read_only:reg_router.sv:fast \
                counter_clear:reg_counter.sv:busy \
                reset_flag:reg_port_slave.sv:resets \
                capture_gate:reg_router.sv:fast \
                early_answer:reg_port_slave.sv:fast

regs-mutant:
	@passed=0; failed=0; \
	for mutant in $(REGS_MUTANTS); do \
		name=$${mutant%%:*}; rest=$${mutant#*:}; file=$${rest%%:*}; case=$${rest#*:}; \
		dir=$(REGS_BUILD)/mutant_$$name; rm -rf $$dir; mkdir -p $$dir; \
		cp $(REGS_RTL) $$dir/; \
		case $$name in \
			irq_priority)  sed -i 's/irq_status <= (irq_status \& ~irq_clear) | irq_event;/irq_status <= (irq_status | irq_event) \& ~irq_clear;/' $$dir/$$file ;; \
			tag_check)     sed -i 's/answer_armed <= open \&\& waiting \&\& open_tag == waiting_tag;/answer_armed <= open;/' $$dir/$$file ;; \
			read_only)     sed -i 's/port_valid <= hit_port \& ~(PORTS.(stage_write \&\& hit_qm_global) << PORT_Q);/port_valid <= hit_port;/' $$dir/$$file ;; \
			counter_clear) sed -i "s/count <= (clear ? '0 : count) + WIDTH'(step);/count <= clear ? '0 : count + WIDTH'(step);/" $$dir/$$file ;; \
			reset_flag)    sed -i "s/in_reset <= 1'b1;/in_reset <= 1'b0;/" $$dir/$$file ;; \
			capture_gate)  sed -i "s/capture_port\[port\]   <= read_port\[port\] ? port_rdata\[port\] : '0;/capture_port[port] <= port_rdata[port];/" $$dir/$$file ;; \
			early_answer)  sed -i 's/assign response_valid = answer_due \&\& !request_valid;/assign response_valid = answer_due || request_valid;/' $$dir/$$file ;; \
		esac; \
		if cmp -s $$dir/$$file rtl/regs/$$file; then \
			echo "mutant $$name: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(REGS_VFLAGS) --top-module tb_reg_bus --Mdir $$dir/sim $(REGS_LIB) $(addprefix $$dir/,$(notdir $(REGS_RTL))) \
			$(REGS_TB) > $$dir/verilate.log 2>&1 || { echo "mutant $$name: build failed"; failed=$$((failed + 1)); continue; }; \
		if timeout 900 $$dir/sim/Vtb_reg_bus $$(cat tests/cases/regs/$$case.args) > $$dir/run.log 2>&1 \
			&& grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$name: not caught by $$case"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$name: caught by $$case"; grep -m 2 'FAIL' $$dir/run.log; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
	@$(MAKE) -f mk/regs.mk --no-print-directory regs-block-mutant

# Faults in the register blocks, each caught by the blocks bench with all its cases.
BLOCKS_MUTANTS := early_baseline:reg_count_view.sv \
                  baseline_kept:reg_count_view.sv \
                  select_ungated:reg_count_view.sv \
                  limit_all_links:reg_block_q.sv \
                  flush_all_links:reg_block_pix.sv \
                  one_class:reg_block_pix.sv

regs-block-mutant:
	@test -n "$(BLOCKS_CASES)" || { echo "regs-block-mutant: no test cases"; exit 1; }
	@passed=0; failed=0; \
	for mutant in $(BLOCKS_MUTANTS); do \
		name=$${mutant%%:*}; file=$${mutant#*:}; \
		dir=$(REGS_BUILD)/blocks_mutant_$$name; rm -rf $$dir; mkdir -p $$dir; \
		cp $(BLOCKS_RTL) $$dir/; \
		case $$name in \
			early_baseline)  sed -i 's/^        if (clear_late)$$/        if (clear)/' $$dir/$$file ;; \
			baseline_kept)   sed -i "s/baseline_held <= counter \&\& cleared\[index\] ? baseline\[index\] : '0;/baseline_held <= baseline[index];/" $$dir/$$file ;; \
			select_ungated)  sed -i "s/held\[s\] <= select\[s\] ? source\[s\] : '0;/held[s] <= source[s];/" $$dir/$$file ;; \
			one_class)       sed -i 's/assign abandoned_sum = abandoned_pair\[0\] + abandoned_pair\[1\];/assign abandoned_sum = abandoned_pair[0];/' $$dir/$$file ;; \
			limit_all_links) sed -i "s/end else if (write_strobe \&\& field == 2'(link)) begin/end else if (write_strobe) begin/" $$dir/$$file ;; \
			flush_all_links) sed -i "s/write_strobe \&\& field == 2'(link) \&\& offset == OFFSET_LINK_CONTROL/write_strobe \&\& offset == OFFSET_LINK_CONTROL/" $$dir/$$file ;; \
		esac; \
		if cmp -s $$dir/$$file rtl/regs/$$file; then \
			echo "mutant $$name: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(REGS_VFLAGS) --top-module tb_reg_blocks --Mdir $$dir/sim $(addprefix $$dir/,$(notdir $(BLOCKS_RTL))) \
			$(BLOCKS_TB) > $$dir/verilate.log 2>&1 || { echo "mutant $$name: build failed"; failed=$$((failed + 1)); continue; }; \
		if timeout 300 $$dir/sim/Vtb_reg_blocks $$(cat $(firstword $(BLOCKS_CASES))) > $$dir/run.log 2>&1 \
			&& grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$name: not caught"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$name: caught"; grep -m 2 'FAIL' $$dir/run.log; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

SUP_MUTANTS := tolerance:link_supervisor.sv \
               lock_restart:link_supervisor.sv \
               window_restart:link_supervisor.sv \
               settle:link_supervisor.sv \
               clear_pending:event_counter_bank.sv

sup-mutant:
	@passed=0; failed=0; \
	for mutant in $(SUP_MUTANTS); do \
		name=$${mutant%%:*}; file=$${mutant#*:}; \
		dir=$(REGS_BUILD)/sup_mutant_$$name; rm -rf $$dir; mkdir -p $$dir; \
		cp $(SUP_RTL) $$dir/; \
		case $$name in \
			tolerance)      sed -i 's/16.(PCAM_EXPECTED - PCAM_TOLERANCE)/16'"'"'(PCAM_EXPECTED - 2 * PCAM_TOLERANCE)/' $$dir/$$file ;; \
			lock_restart)   sed -i 's/assign restart_now = des_return || /assign restart_now = /' $$dir/$$file ;; \
			window_restart) sed -i 's/if (window_end || pcam_return) begin/if (window_end) begin/' $$dir/$$file ;; \
			settle)         sed -i "s/assign armed       = settle == 2'd3;/assign armed       = 1'b1;/" $$dir/$$file ;; \
			clear_pending)  sed -i '/cleared\[i\] <= 1.b1;/{n;s/pending\[i\] <= 3.(step\[i\]);/pending[i] <= 3'"'"'d0;/}' $$dir/$$file ;; \
		esac; \
		if cmp -s $$dir/$$file rtl/sup/$$file; then \
			echo "mutant $$name: edit did not apply"; failed=$$((failed + 1)); continue; \
		fi; \
		verilator $(REGS_VFLAGS) --top-module tb_link_supervisor --Mdir $$dir/sim rtl/lib/cdc_sync_bit.sv \
			$(addprefix $$dir/,$(notdir $(SUP_RTL))) $(SUP_TB) > $$dir/verilate.log 2>&1 \
			|| { echo "mutant $$name: build failed"; failed=$$((failed + 1)); continue; }; \
		if timeout 900 $$dir/sim/Vtb_link_supervisor $$(cat $(firstword $(SUP_CASES))) > $$dir/run.log 2>&1 \
			&& grep -q '^PASS' $$dir/run.log; then \
			echo "mutant $$name: not caught"; failed=$$((failed + 1)); \
		else \
			echo "mutant $$name: caught"; grep -m 2 'FAIL' $$dir/run.log; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# OUT OF CONTEXT, OUTSIDE CI
# The bus and each register block are placed and routed alone on two seeds, every clock a third
# faster than its own. LUTs are TRELLIS_COMB after packing, so carry cells and distributed RAM count
# too. The per-link blocks count three times against the budget. The supervisor keeps the flow it had,
# one seed, with a budget of its own.
REGS_OOC       := $(REGS_BUILD)/ooc
REGS_OOC_UNITS := reg_bus reg_block_rxc reg_block_eth reg_block_pix reg_block_q reg_block_pcam
REGS_OOC_SEEDS := 1 2
REGS_LUT_BUDGET := 2400
SUP_LUT_BUDGET  := 600

regs_ooc_files_reg_bus        := $(REGS_LIB) $(REGS_RTL)
regs_ooc_files_reg_block_rxc  := rtl/regs/reg_count_view.sv rtl/regs/reg_block_rxc.sv
regs_ooc_files_reg_block_eth  := rtl/regs/reg_count_view.sv rtl/regs/reg_block_eth.sv
regs_ooc_files_reg_block_pix  := rtl/regs/reg_count_view.sv rtl/regs/reg_block_pix.sv
regs_ooc_files_reg_block_q    := rtl/regs/reg_count_view.sv rtl/regs/reg_block_q.sv
regs_ooc_files_reg_block_pcam := rtl/regs/reg_count_view.sv rtl/regs/reg_block_pcam.sv

regs_ooc_clocks_reg_bus        := 'ctx.addClock("clk_eth", 167)' 'ctx.addClock("clk_pix", 115)' 'ctx.addClock("clk_q", 111)' \
                                  'for link in range(3):' '    ctx.addClock("rxc[%d]" % link, 167)' \
                                  '    ctx.addClock("pclk_cam[%d]" % link, 55.4)'
regs_ooc_clocks_reg_block_rxc  := 'ctx.addClock("clk", 167)'
regs_ooc_clocks_reg_block_eth  := 'ctx.addClock("clk", 167)'
regs_ooc_clocks_reg_block_pix  := 'ctx.addClock("clk", 115)'
regs_ooc_clocks_reg_block_q    := 'ctx.addClock("clk", 111)'
regs_ooc_clocks_reg_block_pcam := 'ctx.addClock("clk", 55.4)'

regs_ooc_count_reg_bus        := 1
regs_ooc_count_reg_block_rxc  := 3
regs_ooc_count_reg_block_eth  := 3
regs_ooc_count_reg_block_pix  := 1
regs_ooc_count_reg_block_q    := 1
regs_ooc_count_reg_block_pcam := 3

.PHONY: regs-synth regs-ooc-runs regs-budget

$(REGS_OOC)/%.json: mk/regs.mk $(REGS_LIB) $(REGS_RTL) $(BLOCKS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(REGS_OOC)/$*.yosys.log -p "read_slang $(regs_ooc_files_$*) --top $*; \
		synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(REGS_OOC)/$*.stat.txt stat"
	printf '%s\n' $(regs_ooc_clocks_$*) > $(REGS_OOC)/$*.clocks.py

define regs_ooc_run
$(REGS_OOC)/$(1).seed$(2).done: $(REGS_OOC)/$(1).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --seed $(2) --timing-allow-fail \
		--json $$< --pre-pack $(REGS_OOC)/$(1).clocks.py --log $(REGS_OOC)/$(1).seed$(2).log > /dev/null 2>&1 \
		|| { echo "$(1) seed $(2): nextpnr failed"; tail -5 $(REGS_OOC)/$(1).seed$(2).log; exit 1; }
	touch $$@
endef

$(foreach unit,$(REGS_OOC_UNITS),$(foreach seed,$(REGS_OOC_SEEDS),$(eval $(call regs_ooc_run,$(unit),$(seed)))))

regs-ooc-runs: $(foreach unit,$(REGS_OOC_UNITS),$(foreach seed,$(REGS_OOC_SEEDS),$(REGS_OOC)/$(unit).seed$(seed).done))

# Runs three nextpnr at most, then checks every clock of every run.
regs-synth:
	@rm -f $(REGS_OOC)/*.done
	@$(MAKE) -f mk/regs.mk --no-print-directory -j 3 regs-ooc-runs
	yosys -q -l $(REGS_OOC)/link_supervisor.yosys.log -p "read_slang rtl/lib/cdc_sync_bit.sv $(SUP_RTL) \
		--top link_supervisor; synth_ecp5 -top link_supervisor -json $(REGS_OOC)/link_supervisor.json; \
		tee -q -o $(REGS_OOC)/link_supervisor.stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 --seed 1 --timing-allow-fail \
		--json $(REGS_OOC)/link_supervisor.json --log $(REGS_OOC)/link_supervisor.nextpnr.log > /dev/null 2>&1
	@failed=0; \
	for unit in $(REGS_OOC_UNITS); do \
		for seed in $(REGS_OOC_SEEDS); do \
			log=$(REGS_OOC)/$$unit.seed$$seed.log; \
			luts=$$(grep -m1 'TRELLIS_COMB:' $$log | awk '{print $$3}' | cut -d/ -f1); \
			awk '/Routing complete/ {routed = 1} routed && /Max frequency for clock/' $$log \
				> $(REGS_OOC)/$$unit.seed$$seed.fmax.txt; \
			echo "$$unit seed $$seed: $$luts TRELLIS_COMB"; sed 's/^[A-Za-z]*: *//' $(REGS_OOC)/$$unit.seed$$seed.fmax.txt; \
			if [ -z "$$luts" ] || [ ! -s $(REGS_OOC)/$$unit.seed$$seed.fmax.txt ] \
				|| grep -q 'FAIL' $(REGS_OOC)/$$unit.seed$$seed.fmax.txt; then \
				echo "$$unit seed $$seed: no figure, or a clock misses its target"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	log=$(REGS_OOC)/link_supervisor.nextpnr.log; luts=$$(grep -m1 'TRELLIS_COMB:' $$log | awk '{print $$3}' | cut -d/ -f1); \
	awk '/Routing complete/ {routed = 1} routed && /Max frequency for clock/' $$log > $(REGS_OOC)/link_supervisor.fmax.txt; \
	echo "link_supervisor: $$luts TRELLIS_COMB of $(SUP_LUT_BUDGET)"; sed 's/^[A-Za-z]*: *//' $(REGS_OOC)/link_supervisor.fmax.txt; \
	if [ -z "$$luts" ] || [ ! -s $(REGS_OOC)/link_supervisor.fmax.txt ] || [ $$luts -gt $(SUP_LUT_BUDGET) ] \
		|| grep -q 'FAIL' $(REGS_OOC)/link_supervisor.fmax.txt; then \
		echo "link_supervisor: no figure, over its budget, or its clock misses the target"; failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0

# Sums the LUTs of the last regs-synth run, seed 1, against the unit's budget.
regs-budget:
	@total=0; \
	for unit in $(REGS_OOC_UNITS); do \
		log=$(REGS_OOC)/$$unit.seed1.log; \
		luts=$$(grep -m1 'TRELLIS_COMB:' $$log 2>/dev/null | awk '{print $$3}' | cut -d/ -f1); \
		test -n "$$luts" || { echo "$$unit: no TRELLIS_COMB figure in $$log, run regs-synth first"; exit 1; }; \
		case $$unit in \
			reg_bus) count=$(regs_ooc_count_reg_bus) ;; reg_block_rxc) count=$(regs_ooc_count_reg_block_rxc) ;; \
			reg_block_eth) count=$(regs_ooc_count_reg_block_eth) ;; reg_block_pix) count=$(regs_ooc_count_reg_block_pix) ;; \
			reg_block_q) count=$(regs_ooc_count_reg_block_q) ;; reg_block_pcam) count=$(regs_ooc_count_reg_block_pcam) ;; \
			*) echo "$$unit: no count"; exit 1 ;; \
		esac; \
		echo "$$unit: $$luts x $$count"; \
		total=$$((total + count * luts)); \
	done; \
	echo "bus and blocks: $$total TRELLIS_COMB of $(REGS_LUT_BUDGET)"; \
	test $$total -le $(REGS_LUT_BUDGET) || { echo "over the LUT budget"; exit 1; }
