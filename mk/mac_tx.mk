SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build

MAC_TX_BUILD := $(BUILD)/mac_tx
MAC_TX_RTL   := rtl/lib/cdc_sync_bit.sv rtl/mac/mac_crc_pkg.sv rtl/mac/mac_tx.sv
MAC_TX_PRIMS := sim/ecp5/ODDRX1F.v

.PHONY: mac-tx-lint mac-tx-synth

# LINT
# CRC_RESIDUE belongs to the receiver, so the transmitter alone leaves it unused.
mac-tx-lint: $(MAC_TX_RTL) $(MAC_TX_PRIMS)
	@mkdir -p $(MAC_TX_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/mac_crc_pkg.sv" -match "*CRC_RESIDUE*"\n' \
		> $(MAC_TX_BUILD)/lint.vlt
	for classes in 2 3; do \
		verilator --lint-only -Wall --timescale 1ns/1ps --top-module mac_tx -GCLASSES=$$classes \
			$(MAC_TX_BUILD)/lint.vlt $(MAC_TX_RTL) $(MAC_TX_PRIMS); \
		iverilog -g2012 -Pmac_tx.CLASSES=$$classes -o $(MAC_TX_BUILD)/icarus_$$classes.vvp -s mac_tx \
			$(MAC_TX_RTL) $(MAC_TX_PRIMS); \
		yosys -q -l $(MAC_TX_BUILD)/slang_$$classes.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
			read_slang $(MAC_TX_RTL) --top mac_tx -G CLASSES=$$classes; hierarchy -check -top mac_tx"; \
	done
	@echo "mac-tx-lint: CLASSES 2 and 3 pass Verilator, Icarus and read_slang"

# SYNTHESIS
# nextpnr's out-of-context mode accepts an ODDRX1F only with its Q on a pad, so the timing
# run replaces the primitive with a fabric stand-in written into the build folder. The first
# synthesis, with the real primitive, gives the resource count.
MAC_TX_SEED    ?= 1
MAC_TX_ETH_MIN ?= 167

mac-tx-synth: $(MAC_TX_RTL)
	@mkdir -p $(MAC_TX_BUILD)/synth
	yosys -q -l $(MAC_TX_BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
		read_slang $(MAC_TX_RTL) --top mac_tx; synth_ecp5 -top mac_tx; tee -q -o $(MAC_TX_BUILD)/synth/stat.txt stat"
	printf '%s\n' \
		'module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);' \
		'  logic rise, fall_taken, fall;' \
		'  always_ff @(posedge SCLK or posedge RST) if (RST) {rise, fall_taken} <= 2'"'"'b00; else {rise, fall_taken} <= {D0, D1};' \
		'  always_ff @(negedge SCLK or posedge RST) if (RST) fall <= 1'"'"'b0; else fall <= fall_taken;' \
		'  assign Q = rise ^ fall;' \
		'endmodule' > $(MAC_TX_BUILD)/synth/oddrx1f_fabric.sv
	yosys -q -l $(MAC_TX_BUILD)/synth/yosys_ooc.log -p "read_slang $(MAC_TX_RTL) $(MAC_TX_BUILD)/synth/oddrx1f_fabric.sv --top mac_tx; \
		synth_ecp5 -top mac_tx -json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json"
	printf 'ctx.addClock("clk_eth", $(MAC_TX_ETH_MIN))\n' > $(MAC_TX_BUILD)/synth/clocks.py
	rm -f $(MAC_TX_BUILD)/synth/nextpnr.log
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(MAC_TX_BUILD)/synth/mac_tx_ooc.json \
		--freq $(MAC_TX_ETH_MIN) --pre-pack $(MAC_TX_BUILD)/synth/clocks.py --seed $(MAC_TX_SEED) \
		--log $(MAC_TX_BUILD)/synth/nextpnr.log > /dev/null 2>&1 && status=0 || status=$$?; \
		grep -E 'CCU2C|DP16KD|LUT4|TRELLIS_FF|PFUMX|L6MUX21|ODDRX1F' $(MAC_TX_BUILD)/synth/stat.txt || true; \
		grep -A30 'Device utilisation' $(MAC_TX_BUILD)/synth/nextpnr.log | grep -E '(TRELLIS_COMB|TRELLIS_FF|DP16KD):' || true; \
		grep -E '^(Info|ERROR): Max frequency' $(MAC_TX_BUILD)/synth/nextpnr.log | tail -1 || true; \
		test $$status -eq 0 || { echo "mac-tx-synth: nextpnr failed ($$status)"; exit 1; }; \
		fmax=$$(sed -nE "s/.*Max frequency for clock +'clk_eth': ([0-9.]+) MHz.*/\1/p" $(MAC_TX_BUILD)/synth/nextpnr.log | tail -n 1); \
		test -n "$$fmax" || { echo "mac-tx-synth: no clk_eth figure in the nextpnr log"; exit 1; }; \
		awk -v fmax="$$fmax" -v limit=$(MAC_TX_ETH_MIN) 'BEGIN { exit !(fmax >= limit) }' \
			|| { echo "mac-tx-synth: clk_eth reaches $$fmax MHz, below $(MAC_TX_ETH_MIN) MHz"; exit 1; }; \
		echo "mac-tx-synth: clk_eth $$fmax MHz, limit $(MAC_TX_ETH_MIN) MHz"
