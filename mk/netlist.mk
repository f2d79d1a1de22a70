NETLIST_BUILD := $(BUILD)/netlist
NETLIST_V     := $(NETLIST_BUILD)/hub_top.v
NETLIST_BIN   := $(NETLIST_BUILD)/sim/Vtb_top
NETLIST_RTL   := $(patsubst rtl/top/hub_top.sv,$(TOP_BUILD)/rtl/hub_top.sv,$(RTL_FILES))
YOSYS_DATDIR   = $(shell yosys-config --datdir)

.PHONY: top-netlist netlist-build netlist-cells netlist-bram

# SYNTHESIS OF THE SHORT-RASTER TOP
# The commands of the synth target, on the copy of hub_top.sv that the smoke build uses.
$(NETLIST_V): $(NETLIST_RTL) $(TOP_BUILD)/files.f
	@mkdir -p $(@D)
	@echo '$(NETLIST_RTL)' | grep -q '$(TOP_BUILD)/rtl/hub_top.sv' || { echo "netlist: rtl/files.f has no rtl/top/hub_top.sv"; exit 1; }
	yosys -q -l $(NETLIST_BUILD)/yosys.log -p "read_slang --empty-blackboxes $(ECP5_BB) $(NETLIST_RTL) --top $(TOP); \
		synth_ecp5 -nowidelut -top $(TOP); flatten; tee -q -o $(NETLIST_BUILD)/stat.txt stat; \
		write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# CELL MODELS
# Yosys's ECP5 models are read from the files that its cells_sim.v includes, because cells_sim.v
# itself declares DP16KD as an empty black box. The Yosys files are read where they lie. No
# library folder (-y) is given, so a cell without a model stops the build. Verilator also looks
# for CELL.v in every +incdir folder, so no include folder holds a file named after a cell.
# Verilator keeps the first declaration of a module, so sim/netlist/TRELLIS_IO.v, which takes
# the place of Yosys's model, is read first.
NETLIST_REPLACED := TRELLIS_IO
NETLIST_YOSYS_MODELS = $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v
NETLIST_PROJECT_MODELS := $(addprefix sim/ecp5/,CLKDIVF.v DCCA.v DELAYF.v DELAYG.v ECLKBRIDGECS.v ECLKSYNCB.v \
	EHXPLLL.v IDDR71B.v IDDRX1F.v ODDR71B.v ODDRX1F.v) sim/netlist/DP16KD.v sim/netlist/MULT18X18D.v
NETLIST_MODELS = $(foreach cell,$(NETLIST_REPLACED),sim/netlist/$(cell).v) $(NETLIST_YOSYS_MODELS) $(NETLIST_PROJECT_MODELS)

netlist-cells: $(NETLIST_V) sim/netlist/cell_models.py $(NETLIST_PROJECT_MODELS)
	python3 sim/netlist/cell_models.py $(addprefix --replaced ,$(NETLIST_REPLACED)) $(NETLIST_V) \
		$(NETLIST_BUILD)/stat.txt $(NETLIST_BUILD)/cell_models.txt $(NETLIST_MODELS)

# DP16KD MODEL CHECK
# The memory shapes of the hub as RTL and as synthesized, side by side on the same stimulus. The
# run must pass, the planted run must fail, and every DP16KD width of the hub's netlist must
# appear in the check's netlist.
NETLIST_BRAM := $(NETLIST_BUILD)/bram

$(NETLIST_BRAM)/bram_cases_netlist.v: tests/cases/netlist/bram_cases.sv
	@mkdir -p $(@D)
	yosys -q -l $(NETLIST_BRAM)/yosys.log -p "read_slang $< --top bram_cases; synth_ecp5 -nowidelut -top bram_cases; \
		rename bram_cases bram_cases_netlist; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(NETLIST_BRAM)/sim/Vtb_bram: $(NETLIST_BRAM)/bram_cases_netlist.v tests/cases/netlist/tb_bram.sv \
		$(NETLIST_PROJECT_MODELS) sim/netlist/TRELLIS_IO.v
	verilator $(NETLIST_VERILATOR_FLAGS:tb_top=tb_bram) +incdir+$(YOSYS_DATDIR)/ecp5 --Mdir $(@D) -o Vtb_bram \
		$(NETLIST_MODELS) tests/cases/netlist/bram_cases.sv $< tests/cases/netlist/tb_bram.sv \
		> $(NETLIST_BRAM)/verilate.log 2>&1 || { tail -40 $(NETLIST_BRAM)/verilate.log; exit 1; }

netlist-bram: $(NETLIST_BRAM)/sim/Vtb_bram $(NETLIST_V)
	@grep -o 'DATA_WIDTH_[AB](32.d[0-9]*)' $(NETLIST_V) | sort -u > $(NETLIST_BRAM)/hub_widths.txt
	@grep -o 'DATA_WIDTH_[AB](32.d[0-9]*)' $(NETLIST_BRAM)/bram_cases_netlist.v | sort -u > $(NETLIST_BRAM)/check_widths.txt
	@test -s $(NETLIST_BRAM)/hub_widths.txt || { echo "netlist-bram: no DP16KD width found in the hub's netlist"; exit 1; }
	@! comm -23 $(NETLIST_BRAM)/hub_widths.txt $(NETLIST_BRAM)/check_widths.txt | grep . \
		|| { echo "netlist-bram: the widths above are used by the hub and not checked"; exit 1; }
	$(NETLIST_BRAM)/sim/Vtb_bram > $(NETLIST_BRAM)/run.log 2>&1 || true
	@grep -q '^RESULT PASS' $(NETLIST_BRAM)/run.log || { grep -E '^FAIL|RESULT|mismatches' $(NETLIST_BRAM)/run.log; exit 1; }
	$(NETLIST_BRAM)/sim/Vtb_bram +plant > $(NETLIST_BRAM)/plant.log 2>&1 || true
	@grep -q '^RESULT FAIL' $(NETLIST_BRAM)/plant.log || { echo "netlist-bram: the planted mismatch was not found"; exit 1; }
	@grep -h 'mismatches' $(NETLIST_BRAM)/run.log $(NETLIST_BRAM)/plant.log

# BUILD
NETLIST_VERILATOR_FLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	--top-module tb_top +define+NETLIST +incdir+sim/netlist/include -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/cmodel/include"

$(NETLIST_BIN): $(NETLIST_V) $(NETLIST_PROJECT_MODELS) sim/netlist/TRELLIS_IO.v sim/netlist/include/sram_taps.svh sim/sram/sram_1mx36.sv \
		$(TOP_TB) $(TOP_CPP) $(wildcard cmodel/include/vireo/*.hpp)
	@mkdir -p $(@D)
	verilator $(NETLIST_VERILATOR_FLAGS) +incdir+$(YOSYS_DATDIR)/ecp5 --Mdir $(@D) -o Vtb_top \
		sim/sram/sram_1mx36.sv $(NETLIST_MODELS) $(NETLIST_V) $(TOP_TB) $(TOP_CPP) \
		> $(NETLIST_BUILD)/verilate.log 2>&1 || { tail -40 $(NETLIST_BUILD)/verilate.log; exit 1; }

netlist-build: netlist-cells netlist-bram $(NETLIST_BIN)

# SCENARIOS
# R12 carries frames both ways on every link with every pixel checked, and reset_clk_cam resets
# one domain. header_corruption cannot run here, because it finds the header fetch inside the
# queue manager. Each log ends with the run's wall time.
NETLIST_CASES   := tests/cases/top/R12.args tests/cases/top/reset_clk_cam.args
NETLIST_TIMEOUT ?= 7200

top-netlist: netlist-build
	@rm -rf $(NETLIST_BUILD)/runs
	@mkdir -p $(NETLIST_BUILD)/runs
	@printf '%s\n' $(NETLIST_CASES) | xargs -P 2 -I{} sh -c 'name=$$(basename {} .args); start=$$(date +%s); \
		timeout $(NETLIST_TIMEOUT) stdbuf -oL $(NETLIST_BIN) $$(cat {}) +scenario=$$name > $(NETLIST_BUILD)/runs/$$name.log 2>&1; \
		echo "exit status $$?" >> $(NETLIST_BUILD)/runs/$$name.log; \
		echo "run time $$(( $$(date +%s) - start )) s" >> $(NETLIST_BUILD)/runs/$$name.log'
	@grep -H '^run time' $(NETLIST_BUILD)/runs/*.log
	$(call top_summary,$(NETLIST_CASES),$(NETLIST_BUILD)/runs)
