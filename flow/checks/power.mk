FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
VERILATOR ?= verilator
PYTHON ?= python3

# INPUTS
POWER_TILE_RESULTS ?= build/cs_tile/results/asap7/cs_tile/base
POWER_TILE_NETLIST ?= $(POWER_TILE_RESULTS)/6_final.v
POWER_TILE_ODB ?= $(POWER_TILE_RESULTS)/6_final.odb
POWER_TILE_SPEF ?= $(POWER_TILE_RESULTS)/6_final.spef
POWER_TILE_SDC ?= constraints/cs_tile_func.sdc

POWER_TOP_RESULTS ?= build/cloudbank_cs/results/asap7/cloudbank_cs/base
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_ODB ?= $(POWER_TOP_RESULTS)/6_final.odb
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_TOP_SDC ?= constraints/cloudbank_cs_func.sdc
POWER_CORNER ?= TT
POWER_VIEW_DIR ?= build/views/cs_tile
POWER_TILE_VIEW ?= $(POWER_VIEW_DIR)/cs_tile_$(POWER_CORNER).lib

# Only this tile instance is simulated from its netlist. The other seven run
# from RTL, which gives the same activity at their pins and keeps the build
# to about ten minutes.
POWER_TILE_INSTANCE ?= u_tile0

POWER_LIMIT ?= 0.15
POWER_THREADS = 2
POWER_OUT ?= build/checks/power

# Every threshold voltage that the flow may use, at one corner. The SRAMs
# have a typical view only, which is read at every corner.
POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_libs = $(foreach vt,R L SL,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*))
POWER_LIBS = $(call power_libs,$(POWER_CORNER))
POWER_MACRO_LIBS = $(POWER_LIB_DIR)/fakeram_256x64.lib $(POWER_LIB_DIR)/fakeram7_64x21.lib

POWER_BENCH = tb/cloudbank_cs_tb_pkg.sv tb/cloudbank_cs_tb.sv
POWER_SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram7_64x21.v
POWER_TILE_RTL = rtl/lib/cs_clock_gate.sv $(wildcard rtl/tile/*.sv)

.PHONY: check-power-tile check-power-top power-figures

# CELL MODELS
$(POWER_OUT)/cells.v: $(call power_libs,TT)
	mkdir -p $(POWER_OUT)
	$(YOSYS) -q -l $(POWER_OUT)/cells.log -p '$(foreach lib,$(call power_libs,TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# NETLISTS
# The tile's netlist gets a module name of its own, so that the RTL tile can
# stand beside it; only the chosen instance of the top is switched to it.
$(POWER_OUT)/tile_netlist.v: $(POWER_TILE_NETLIST)
	mkdir -p $(POWER_OUT)
	sed 's/^module cs_tile\b/module cs_tile_netlist/' $< > $@
	grep -q '^module cs_tile_netlist' $@

$(POWER_OUT)/top_netlist.v: $(POWER_TOP_NETLIST)
	mkdir -p $(POWER_OUT)
	sed 's/^ cs_tile $(POWER_TILE_INSTANCE) (/ cs_tile_netlist $(POWER_TILE_INSTANCE) (/' $< > $@
	grep -q '^ cs_tile_netlist $(POWER_TILE_INSTANCE) (' $@

# WORKLOAD SIMULATION
# The code that declares the traced signals is compiled without optimization:
# at -O1 one of its files took over 15 minutes.
$(POWER_OUT)/sim/workload_sim: $(POWER_OUT)/cells.v $(POWER_OUT)/tile_netlist.v $(POWER_OUT)/top_netlist.v \
		$(POWER_BENCH) $(POWER_SRAM_MODELS) $(POWER_TILE_RTL) flow/checks/power/clock_gate_cells.v \
		flow/checks/power/trace.sv flow/checks/power/trace.vlt
	rm -rf $(POWER_OUT)/sim
	$(VERILATOR) --binary --timing --trace-vcd --top-module cloudbank_cs_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--threads 1 -j $(POWER_THREADS) --Mdir $(POWER_OUT)/sim -o workload_sim \
		-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
		flow/checks/power/trace.vlt $(POWER_BENCH) flow/checks/power/trace.sv \
		$(POWER_OUT)/cells.v flow/checks/power/clock_gate_cells.v $(POWER_SRAM_MODELS) \
		$(POWER_TILE_RTL) $(POWER_OUT)/tile_netlist.v $(POWER_OUT)/top_netlist.v \
		> $(POWER_OUT)/sim_build.log 2>&1 || { tail -20 $(POWER_OUT)/sim_build.log; exit 1; }

$(POWER_OUT)/workload.log: $(POWER_OUT)/sim/workload_sim
	$< +test=workload +power_vcd=$(POWER_OUT)/workload.vcd > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -qx 'BENCH PASS' $@ && ! grep -q 'BENCH FAIL' $@ || { tail -20 $@; echo "power: the workload run did not pass"; exit 1; }

# WINDOWS
$(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd &: $(POWER_OUT)/workload.log flow/checks/power/vcd_windows.py
	$(PYTHON) flow/checks/power/vcd_windows.py $(POWER_OUT)/workload.log $(POWER_OUT)/workload.vcd \
		$(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd

# POWER AT EACH LEVEL
power_session = FLOW_HOME=$(FLOW_HOME) POWER_CORNER=$(1) POWER_LIBS='$(call power_libs,$(1))' \
	POWER_MACRO_LIBS='$(POWER_MACRO_LIBS)' POWER_LIMIT=$(POWER_LIMIT) \
	POWER_BENCH_LOG=$(POWER_OUT)/workload.log POWER_LOAD_VCD=$(POWER_OUT)/load.vcd POWER_IDLE_VCD=$(POWER_OUT)/idle.vcd
POWER_SESSION = $(call power_session,$(POWER_CORNER))

check-power-tile: $(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd $(POWER_TILE_ODB)
	$(POWER_SESSION) POWER_LEVEL=tile POWER_ODB=$(POWER_TILE_ODB) POWER_SPEF=$(POWER_TILE_SPEF) \
		POWER_SDC=$(POWER_TILE_SDC) POWER_SCOPE=cloudbank_cs_tb/dut/$(POWER_TILE_INSTANCE) \
		$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit flow/checks/power/power.tcl \
		> $(POWER_OUT)/tile.rpt 2>&1; status=$$?; grep -v -e STA-1212 -e '^  [A-Za-z0-9]*_ASAP7_75t_[RLS]*$$' $(POWER_OUT)/tile.rpt; exit $$status

check-power-top: $(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd $(POWER_TOP_ODB) $(POWER_TILE_VIEW)
	$(POWER_SESSION) POWER_LEVEL=top POWER_ODB=$(POWER_TOP_ODB) POWER_SPEF=$(POWER_TOP_SPEF) \
		POWER_SDC=$(POWER_TOP_SDC) POWER_SCOPE=cloudbank_cs_tb/dut POWER_TILE_VIEW=$(POWER_TILE_VIEW) \
		$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit flow/checks/power/power.tcl \
		> $(POWER_OUT)/top.rpt 2>&1; status=$$?; grep -v -e STA-1212 -e '^  [A-Za-z0-9]*_ASAP7_75t_[RLS]*$$' $(POWER_OUT)/top.rpt; exit $$status

# TRIALS AT GLOBAL ROUTE
# A clock trial judged before detailed routing: the top's global-routed
# database is exported (export_global_route.tcl) and read by the same check
# as the routed one. POWER_GRT_DB is the trial's 5_1_grt.odb; POWER_GRT_OUT
# its own folder. The tile's views and netlist are those of POWER_VIEW_DIR
# and POWER_TILE_NETLIST.
POWER_GRT_DB ?= $(POWER_TOP_RESULTS)/5_1_grt.odb
POWER_GRT_OUT ?= build/checks/power_grt
POWER_GRT_LIBS = $(foreach vt,R L,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
	$(POWER_MACRO_LIBS) $(POWER_VIEW_DIR)/cs_tile_SS.lib

.PHONY: check-power-top-grt
check-power-top-grt: $(POWER_GRT_DB)
	mkdir -p $(POWER_GRT_OUT)
	EXPORT_LIBS='$(POWER_GRT_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXPORT_DB=$(POWER_GRT_DB) \
		EXPORT_ODB=$(POWER_GRT_OUT)/top_grt.odb EXPORT_V=$(POWER_GRT_OUT)/top_grt.v EXPORT_SDC=$(POWER_TOP_SDC) \
		EXPORT_SPEF=$(POWER_GRT_OUT)/top_grt.spef LAYER_PARASITICS_FILE=flow/scripts/asap7_rc.tcl \
		$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit flow/checks/power/export_global_route.tcl \
		> $(POWER_GRT_OUT)/export.log 2>&1 || { tail -5 $(POWER_GRT_OUT)/export.log; exit 1; }
	grep -q '^export: SPEF from the global-route estimate' $(POWER_GRT_OUT)/export.log
	$(MAKE) --no-print-directory check-power-top POWER_OUT=$(POWER_GRT_OUT)/power \
		POWER_TOP_NETLIST=$(POWER_GRT_OUT)/top_grt.v POWER_TOP_ODB=$(POWER_GRT_OUT)/top_grt.odb \
		POWER_TOP_SPEF=$(POWER_GRT_OUT)/top_grt.spef

# FIGURES
# Both levels at TT and SS. A report keeps the session's exit status, so a
# missed idle limit still gives figures, and the generator fails on a report
# that does not end in a verdict.
POWER_FIGURES_OUT = $(POWER_OUT)/figures
POWER_TILE_RUN ?= tile run 2 after ECO
POWER_TOP_RUN ?= top run 2
POWER_FIGURE_REPORTS = $(foreach corner,TT SS,$(POWER_FIGURES_OUT)/tile_$(corner).rpt $(POWER_FIGURES_OUT)/top_$(corner).rpt)

$(POWER_FIGURES_OUT)/tile_%.rpt: $(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd $(POWER_TILE_ODB) $(POWER_TILE_SPEF) \
		flow/checks/power/power.tcl
	mkdir -p $(@D)
	$(call power_session,$*) POWER_LEVEL=tile POWER_ODB=$(POWER_TILE_ODB) POWER_SPEF=$(POWER_TILE_SPEF) \
		POWER_SDC=$(POWER_TILE_SDC) POWER_SCOPE=cloudbank_cs_tb/dut/$(POWER_TILE_INSTANCE) \
		$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit flow/checks/power/power.tcl > $@.log 2>&1; \
		echo "power: exit status $$?" >> $@.log
	mv $@.log $@

$(POWER_FIGURES_OUT)/top_%.rpt: $(POWER_OUT)/load.vcd $(POWER_OUT)/idle.vcd $(POWER_TOP_ODB) $(POWER_TOP_SPEF) \
		$(POWER_VIEW_DIR)/cs_tile_%.lib flow/checks/power/power.tcl
	mkdir -p $(@D)
	$(call power_session,$*) POWER_LEVEL=top POWER_ODB=$(POWER_TOP_ODB) POWER_SPEF=$(POWER_TOP_SPEF) \
		POWER_SDC=$(POWER_TOP_SDC) POWER_SCOPE=cloudbank_cs_tb/dut POWER_TILE_VIEW=$(POWER_VIEW_DIR)/cs_tile_$*.lib \
		$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit flow/checks/power/power.tcl > $@.log 2>&1; \
		echo "power: exit status $$?" >> $@.log
	mv $@.log $@

$(POWER_OUT)/figures.rst: $(POWER_FIGURE_REPORTS) $(POWER_OUT)/workload.log $(POWER_OUT)/load.vcd flow/checks/power/power_figures.py
	$(PYTHON) flow/checks/power/power_figures.py --workload $(POWER_OUT)/workload.log --load-vcd $(POWER_OUT)/load.vcd \
		--tile-run '$(POWER_TILE_RUN)' --tile-odb $(POWER_TILE_ODB) --top-run '$(POWER_TOP_RUN)' --top-odb $(POWER_TOP_ODB) \
		--reports $(POWER_FIGURE_REPORTS) --output $@

# The record in runs/ is a copy of the generated table.
power-figures: $(POWER_OUT)/figures.rst
	cp $< runs/power_figures.rst
	cat $<
