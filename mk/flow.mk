# Lint, synthesis, packing and place and route of the whole design.

RTL_FILES := $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' rtl/files.f)
SIM_PRIMS := $(wildcard sim/ecp5/*.v)
LPF       := constraints/hub.lpf
TOP       := hub_top
SEED      ?= 1
SEEDS     := 1 2 3 4
ECP5_BB   = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: tools-check lint synth pack pnr pnr-seeds full

tools-check:
	@for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator iverilog g++ python3; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@yosys -p "help read_slang" >/dev/null 2>&1 || { echo "yosys has no read_slang"; exit 1; }
	@echo "tools-check: ok"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# $(call write_if_changed,COMMAND) in a recipe writes COMMAND's output to a file named after the
# recipe's own shell and renames it over the target only when the content differs, so makes running
# side by side in one build folder (the release steps) never move or delete each other's file, and
# an unchanged target keeps its date. If COMMAND fails the shell stops there, and the temporary
# file is removed on every exit.
write_if_changed = tmp=$@.$$$$.new; trap 'rm -f "$$tmp"' EXIT; { $(1); } > $$tmp; cmp -s $$tmp $@ || mv $$tmp $@

$(BUILD)/stamps/rtl.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_if_changed,sha256sum $(RTL_FILES) rtl/files.f mk/flow.mk | sha256sum)

$(BUILD)/stamps/floorplan.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_if_changed,echo "$(FLOORPLAN)")

$(BUILD)/stamps/lpf.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_if_changed,sha256sum $(LPF) | sha256sum)

FORCE:

# LINT
lint: $(BUILD)/lint/lint.ok

$(BUILD)/lint/lint.ok: $(BUILD)/stamps/rtl.sha $(SIM_PRIMS) lint/hub_top.vlt
	@mkdir -p $(@D)
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY --top-module $(TOP) lint/hub_top.vlt $(SIM_PRIMS) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/lint.log
	@touch $@

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: $(BUILD)/stamps/rtl.sha
	@mkdir -p $(@D)
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $(RTL_FILES) --top $(TOP); synth_ecp5 -nowidelut -top $(TOP) -json $@.tmp; tee -o $(BUILD)/synth/stat.txt stat"
	mv $@.tmp $@
	@grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL" $(BUILD)/synth/stat.txt | tail -8

# PACKING WITH THE PIN PLAN
pack: $(BUILD)/pack/pack.ok

$(BUILD)/pack/pack.ok: $(BUILD)/synth/$(TOP).json $(BUILD)/stamps/lpf.sha
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log
	@touch $@

# PLACE AND ROUTE, OUTSIDE CI
# Every seed writes its timing report, the post-route crossing report and a placement picture.
pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# FLOORPLAN=on places with the regions of scripts/floorplan.py and fails a run with a cell outside
# its region. The default is off, because the regions made every clock but rxc slower (run 13 of
# runs/pnr-05.md). The region check then only reports where each unit landed, for the picture.
FLOORPLAN ?= off
PNR_FLOORPLAN_on  := --pre-place scripts/floorplan.py
PNR_FLOORPLAN_off :=
REGION_ENFORCE_on  := 1
REGION_ENFORCE_off := 0

$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/stamps/lpf.sha constraints/crossings.csv scripts/crossings.py \
		scripts/hold.py scripts/globals.py scripts/floorplan.py scripts/region_check.py $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(@D)
	CROSSINGS_TABLE=constraints/crossings.csv CROSSINGS_REPORT=$(@D)/crossings.txt PLACEMENT_CSV=$(@D)/placement.csv \
	HOLD_REPORT=$(@D)/hold.txt GLOBALS_REPORT=$(@D)/globals.txt REGION_REPORT=$(@D)/regions.txt REGION_PLACEMENT=$(@D)/regions.csv \
	REGION_ENFORCE=$(REGION_ENFORCE_$(FLOORPLAN)) \
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf $(LPF) --seed $* --placer static --router router2 \
	    $(PNR_FLOORPLAN_$(FLOORPLAN)) --pre-route scripts/region_check.py \
	    --pre-route scripts/globals.py --post-route scripts/globals.py \
	    --report $(@D)/report.json --post-route scripts/crossings.py \
	    --textcfg $@.tmp --log $(@D)/nextpnr.log -q
	python3 scripts/globals.py $(@D)/globals.txt
	python3 scripts/hold.py $(@D)/hold.txt
	mv $@.tmp $@

pnr-seeds: $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/$(TOP).config)

# FULL-SIZE RUN
# The committed seed is 1. All four seeds are reported, and the bitstream is packed from seed 1
# whenever seed 1 routed with every clock met (nextpnr writes no configuration otherwise). The
# target passes only when seed 1 and at least one other seed meet every clock and every
# crossing check passes.
full: $(BUILD)/synth/$(TOP).json
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j4 pnr-seeds
	@mkdir -p $(BUILD)/pnr
	rm -f $(BUILD)/pnr/seed1/$(TOP).bit $(BUILD)/pnr/seed1/placement.png
	status=0; python3 scripts/pnr_summary.py $(BUILD)/synth/stat.txt \
		$(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)) > $(BUILD)/pnr/summary.md || status=$$?; \
	cat $(BUILD)/pnr/summary.md; \
	if [ -f $(BUILD)/pnr/seed1/$(TOP).config ]; then \
		ecppack --compress $(BUILD)/pnr/seed1/$(TOP).config $(BUILD)/pnr/seed1/$(TOP).bit || status=1; \
	else \
		echo "full: seed 1 has no configuration, so no bitstream"; status=1; \
	fi; \
	python3 scripts/placement_png.py $(BUILD)/pnr/seed1/regions.csv $(BUILD)/pnr/seed1/placement.png || status=1; \
	exit $$status
