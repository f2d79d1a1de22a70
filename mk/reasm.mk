REASM_BUILD := build/reasm
REASM_LIB   := rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_gray_count.sv rtl/lib/cdc_restart.sv rtl/lib/cdc_word_fifo.sv \
	rtl/lib/cdc_frame_fifo.sv rtl/mac/mac_crc_pkg.sv
REASM_RTL   := rtl/sep/separator.sv rtl/reasm/reasm_counter.sv rtl/reasm/reassembler.sv
REASM_SEEDS ?= 1 2 3 4

.PHONY: reasm-lint reasm-synth

# LINT
# Both units are read together, and the reassembler is checked again with three classes.
$(REASM_BUILD)/lint.ok: $(REASM_LIB) $(REASM_RTL)
	@mkdir -p $(@D)
	verilator --lint-only -Wall --top-module separator $(filter-out %mac_crc_pkg.sv,$(REASM_LIB)) $(REASM_RTL)
	verilator --lint-only -Wall --top-module reassembler $(REASM_LIB) $(REASM_RTL)
	verilator --lint-only -Wall --top-module reassembler -GCLASSES=3 -GWINDOW=96 $(REASM_LIB) $(REASM_RTL)
	iverilog -g2012 -o $(REASM_BUILD)/icarus.vvp -s separator -s reassembler $(REASM_LIB) $(REASM_RTL)
	iverilog -g2012 -o $(REASM_BUILD)/icarus3.vvp -s reassembler -Preassembler.CLASSES=3 -Preassembler.WINDOW=96 \
		$(REASM_LIB) $(REASM_RTL)
	yosys -q -p "read_slang $(REASM_LIB) $(REASM_RTL) --top separator --top reassembler; \
		hierarchy -check -top reassembler"
	yosys -q -p "read_slang $(REASM_LIB) $(REASM_RTL) --top reassembler -G CLASSES=3 -G WINDOW=96; \
		hierarchy -check -top reassembler"
	@touch $@

reasm-lint: $(REASM_BUILD)/lint.ok

# SYNTHESIS AND PLACE AND ROUTE
# Out-of-context targets of the clock plan, pclk_cam 56 MHz and clk_eth 167 MHz. Each
# configuration is placed with every seed of REASM_SEEDS side by side, the first seed is the
# one recorded, and the target fails unless that seed meets both clocks.
REASM_CONFIGS := c2:2:72 c3:3:96

.PRECIOUS: $(REASM_BUILD)/%/reassembler.json

$(REASM_BUILD)/%/reassembler.json: $(REASM_LIB) $(REASM_RTL)
	@mkdir -p $(@D)
	classes=$$(echo $(REASM_CONFIGS) | tr ' ' '\n' | grep '^$*:' | cut -d: -f2); \
	window=$$(echo $(REASM_CONFIGS) | tr ' ' '\n' | grep '^$*:' | cut -d: -f3); \
	yosys -q -l $(@D)/yosys.log -p "read_slang $(REASM_LIB) $(REASM_RTL) --top reassembler \
		-G CLASSES=$$classes -G WINDOW=$$window; \
		synth_ecp5 -top reassembler -json $@.tmp; tee -q -o $(@D)/stat.txt stat"
	mv $@.tmp $@

$(REASM_BUILD)/sep/separator.json: $(REASM_LIB) $(REASM_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(REASM_LIB) $(REASM_RTL) --top separator; \
		synth_ecp5 -top separator -json $@.tmp; tee -q -o $(@D)/stat.txt stat"
	mv $@.tmp $@

# nextpnr exits non-zero when a clock misses its target, so the seeds run with || true and
# the limits are checked on the logs.
$(REASM_BUILD)/%/pnr.ok: $(REASM_BUILD)/%/reassembler.json
	printf 'ctx.addClock("pclk_cam", 56)\nctx.addClock("clk_eth", 167)\n' > $(@D)/clocks.py
	for seed in $(REASM_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $$seed \
			--pre-pack $(@D)/clocks.py --json $< --log $(@D)/nextpnr_seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	@touch $@

reasm-synth: $(REASM_BUILD)/sep/separator.json $(foreach config,$(REASM_CONFIGS),$(REASM_BUILD)/$(firstword $(subst :, ,$(config)))/pnr.ok)
	@echo "separator alone (Yosys):"
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$$' $(REASM_BUILD)/sep/stat.txt
	@status=0; first=$(firstword $(REASM_SEEDS)); \
	for config in $(foreach config,$(REASM_CONFIGS),$(firstword $(subst :, ,$(config)))); do \
		dir=$(REASM_BUILD)/$$config; \
		echo "reassembler $$config (Yosys):"; \
		grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$$' $$dir/stat.txt; \
		for seed in $(REASM_SEEDS); do \
			log=$$dir/nextpnr_seed$$seed.log; \
			pcam=$$(grep -E "^(Info|ERROR): Max frequency for clock +'pclk_cam'" $$log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
			eth=$$(grep -E "^(Info|ERROR): Max frequency for clock +'clk_eth'" $$log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
			echo "  seed $$seed: pclk_cam $${pcam:-none} MHz, clk_eth $${eth:-none} MHz"; \
			if [ $$seed = $$first ]; then \
				grep -A30 'Device utilisation' $$log | grep -E '(TRELLIS_COMB|TRELLIS_FF|DP16KD):' | sed 's/^Info: */  /'; \
				if [ -z "$$pcam" ] || [ -z "$$eth" ] || ! grep -q '^Info: Routing complete' $$log; then \
					echo "  seed $$seed: no routed Fmax in $$log"; status=1; \
				elif ! awk -v p=$$pcam -v e=$$eth 'BEGIN { exit !(p >= 56 && e >= 167) }'; then \
					echo "  seed $$seed: below 56 / 167 MHz"; status=1; fi; \
			fi; \
		done; \
	done; \
	test $$status -eq 0
