SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
export TMPDIR ?= /tmp

include mk/flow.mk
include mk/lib.mk
include mk/prims.mk
include mk/pins.mk
include mk/mac.mk
include mk/mac_tx.mk
include mk/mac_tx_tb.mk
include mk/qm.mk
include mk/disp.mk
include mk/cam.mk
include mk/regs.mk
include mk/sep.mk
include mk/reasm.mk
include mk/reasm_tb.mk
include mk/frag.mk
include mk/top.mk
include mk/netlist.mk
include mk/cmodel.mk
include mk/model.mk
include mk/crossings.mk
include mk/floorplan.mk
include mk/globals.mk
include mk/faults.mk
include mk/release.mk

.PHONY: all test unit-test model clean

all: test

# CI entry point, named in README.md
test: tools-check lint unit-test pins-check pins-test crossings-test cmodel-test top-smoke synth pack io-cells faults
	@echo "make test: all stages passed"

UNIT_TESTS := lib-test prims-test mac-test mac-tx-test qm-test disp-test cam-test regs-test sup-test sep-test reasm-test frag-test frag-port-test

# the unit benches are independent, so they run four at a time
unit-test:
	$(MAKE) -j4 $(UNIT_TESTS)

# outside CI
model: tunnel-model tunnel-model-bugs qm-model qm-header-model qm-header-model-bugs

clean:
	rm -rf $(BUILD)/*
