# RELEASE RUN, outside CI
# Every result of the release record, from committed files, in one build folder. make test goes
# first because it builds the synthesized netlist and the smoke binary that the others share.
RELEASE_DIR   := $(BUILD)/release
RELEASE_STEPS := full top-long top-coverage top-fourstate top-netlist model flow-checks

.PHONY: release

release:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE_DIR)/changes.txt
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) release-test
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j6 $(addprefix release-,$(RELEASE_STEPS))
	python3 scripts/release_summary.py $(RELEASE_DIR) test $(RELEASE_STEPS) | tee $(RELEASE_DIR)/summary.md

release-%:
	start=$$(date +%s); status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $* > $(RELEASE_DIR)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$*.rc

# the floorplan and global-routing checks place small designs, about fifteen minutes together
.PHONY: flow-checks
flow-checks: floorplan-test globals-test
