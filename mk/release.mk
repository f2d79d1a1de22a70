# RELEASE RUN, outside CI
# Every result of the release record, from committed files, in one build folder.
#   make release          a new record: the commit, every step, and the summary; fails when any step
#                         failed or the checkout had uncommitted changes
#   make release-runs     every step into the record folder, make test first because it builds the
#                         synthesized netlist and the smoke binary that the others share, then the
#                         rest side by side; fails when any step failed
#   make release-STEP     one step (test or one of RELEASE_STEPS), its log and exit status in the
#                         record folder; fails when the step failed
# Each step target makes the record folder itself, so any of them runs from a clean checkout.
RELEASE_DIR   := $(BUILD)/release
RELEASE_STEPS := full top-long top-coverage top-fourstate top-netlist model flow-checks
RELEASE_ALL   := test $(RELEASE_STEPS)
RELEASE_MAKE  := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

.PHONY: release release-runs $(addprefix release-,$(RELEASE_ALL))

release:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE_DIR)/changes.txt
	-$(RELEASE_MAKE) release-runs
	python3 scripts/release_summary.py $(RELEASE_DIR) $(RELEASE_ALL) | tee $(RELEASE_DIR)/summary.md

release-runs:
	rm -f $(addprefix $(RELEASE_DIR)/,$(addsuffix .rc,$(RELEASE_ALL)))
	status=0; \
	$(RELEASE_MAKE) release-test || status=1; \
	$(RELEASE_MAKE) -k -j6 $(addprefix release-,$(RELEASE_STEPS)) || status=1; \
	exit $$status

# Only the release's own steps have a target here: any other name fails with make's "No rule".
$(addprefix release-,$(RELEASE_ALL)): release-%:
	mkdir -p $(RELEASE_DIR)
	start=$$(date +%s); status=0; \
	$(RELEASE_MAKE) $* > $(RELEASE_DIR)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$*.rc; \
	echo "release-$*: exit $$status, log in $(RELEASE_DIR)/$*.log"; \
	exit $$status

# the floorplan and global-routing checks place small designs (2.6 minutes together in runs/release-01.md)
.PHONY: flow-checks
flow-checks: floorplan-test globals-test
