SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
NUM_GHOSTS ?= 12

OPENROAD ?= openroad
SIGNOFF ?= signoff

# Yosys maps plain flops to DFFHQx4, which has no scan twin; the platform's
# config.mk sets this list with '=', so it is passed on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only; the SLVT cells stay loaded for timing
# repair, which holds them under the specification's 25%.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: all
all: tile

# TILE
TILE_WORK = build/cs_tile
# the delivered func SDC and what only the flow needs
TILE_FLOW_SDC = flow/cs_tile/flow.sdc
# A ghost count given on the command line is a trial, built apart from the main run.
TILE_VARIANT = $(if $(filter command line,$(origin NUM_GHOSTS)),g$(NUM_GHOSTS),base)
TILE_RESULTS = $(TILE_WORK)/results/asap7/cs_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/cs_tile/$(TILE_VARIANT)
TILE_LOGS = $(TILE_WORK)/logs/asap7/cs_tile/$(TILE_VARIANT)
TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/cs_tile/config.mk WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=$(TILE_VARIANT) NUM_GHOSTS=$(NUM_GHOSTS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# openroad sessions of our own read the libraries and layers that the flow used
TILE_SESSION = $(TILE_ORFS) --eval='tile-session-%: ; @$$(OPENROAD_CMD) -no_splash $$(ROOT_SCRIPT)'

# Each stage target restarts from the saved database of the stage before it;
# 'tile' checks the whole chain from the RTL and redoes what is out of date.
.PHONY: tile tile-placed tile-synth tile-floorplan tile-floorplan-check tile-place tile-cells tile-cells-place tile-timing tile-check tile-flow-check tile-early tile-image
.PHONY: tile-cts tile-grt tile-route tile-finish tile-cells-final tile-timing-cts tile-timing-grt tile-timing-final tile-eco tile-eco-round
tile: tile-placed
	$(TILE_ORFS) cts
	$(MAKE) --no-print-directory tile-timing-cts
	$(TILE_ORFS) grt
	$(MAKE) --no-print-directory tile-timing-grt
	$(TILE_ORFS) route
	$(TILE_ORFS) finish
	$(MAKE) --no-print-directory tile-eco

tile-placed:
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth
	$(MAKE) --no-print-directory tile-cells
	$(TILE_ORFS) floorplan
	$(MAKE) --no-print-directory tile-floorplan-check
	$(TILE_ORFS) place
	$(MAKE) --no-print-directory tile-flow-check tile-check tile-timing tile-cells-place

tile-cts:
	$(TILE_ORFS) do-cts
	$(MAKE) --no-print-directory tile-timing-cts

tile-grt:
	$(TILE_ORFS) do-grt
	$(MAKE) --no-print-directory tile-timing-grt

tile-route:
	$(TILE_ORFS) do-route

tile-finish:
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	$(MAKE) --no-print-directory tile-cells-final tile-timing-final

tile-timing-cts:
	$(TILE_SESSION) tile-session-timing ROOT_SCRIPT=flow/scripts/report_paths.tcl \
		REPORT_DB=$(TILE_RESULTS)/4_cts.odb REPORT_SDC=$(TILE_RESULTS)/4_cts.sdc REPORT_PROPAGATED=1 \
		| tee $(TILE_REPORTS)/paths_cts.rpt

tile-timing-grt:
	$(TILE_SESSION) tile-session-timing ROOT_SCRIPT=flow/scripts/report_paths.tcl \
		REPORT_DB=$(TILE_RESULTS)/5_1_grt.odb REPORT_SDC=$(TILE_RESULTS)/5_1_grt.sdc REPORT_PROPAGATED=1 \
		| tee $(TILE_REPORTS)/paths_grt.rpt

# ECO on the routed tile: repair on the extracted wires, route the touched
# nets again, then the final report and the GDS once more. A second round
# repairs on the first round's extraction, since the first round's new
# buffers have no extracted wires while it repairs. Only the first round
# balances the clock branches, because new balancing buffers would again be
# unmeasured.
tile-eco:
	$(MAKE) --no-print-directory tile-eco-round ECO_ROUND=1
	@if grep -q "nothing to repair" $(TILE_LOGS)/7_eco_1.log; then true; else \
		$(TILE_ORFS) do-6_report && \
		$(MAKE) --no-print-directory tile-eco-round ECO_ROUND=2 ECO_BALANCE_CLOCK=0 && \
		if grep -q "nothing to repair" $(TILE_LOGS)/7_eco_2.log; then true; else $(TILE_ORFS) do-6_report; fi && \
		$(TILE_ORFS) do-gds; fi
	$(MAKE) --no-print-directory tile-cells-final tile-timing-final

tile-eco-round:
	$(TILE_SESSION) tile-session-eco ROOT_SCRIPT=flow/scripts/eco.tcl ECO_SDC_FILE=$(TILE_FLOW_SDC) \
		2>&1 | tee $(TILE_LOGS)/7_eco_$(ECO_ROUND).log

# CLOCK BRANCHES
# The latency of each gated branch at SS, TT and FF, one session a corner,
# on the routed tile with its SPEF (CLOCK_STAGE=4_cts for the tree's estimate).
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS = SS TT FF
clock_libs = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*)
CLOCK_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/scripts/asap7_rc.tcl \
	CLOCK_BRANCH_PROCS=flow/scripts/clock_branch_procs.tcl
.PHONY: tile-clocks
tile-clocks:
	@for corner in $(CLOCK_CORNERS); do \
		case $$corner in SS) libs="$(call clock_libs,SS)";; TT) libs="$(call clock_libs,TT)";; FF) libs="$(call clock_libs,FF)";; esac; \
		$(CLOCK_SESSION) CLOCK_CORNER=$$corner CLOCK_LIB_FILES="$$libs" \
		REPORT_DB=$(TILE_RESULTS)/$(CLOCK_STAGE).odb REPORT_SDC=constraints/cs_tile_func.sdc \
		CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(TILE_RESULTS)/6_final.spef) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/scripts/clock_branches.tcl \
		> $(TILE_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt 2>&1 || { tail $(TILE_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; exit 1; }; \
		sed -n '/^Clock branches/,$$p' $(TILE_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done

# The extracted SPEF at both corners, from the final report
tile-timing-final:
	$(TILE_SESSION) tile-session-timing ROOT_SCRIPT=flow/scripts/report_paths.tcl \
		REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SDC=$(TILE_RESULTS)/6_final.sdc REPORT_PROPAGATED=1 \
		REPORT_SPEF="slow $(TILE_RESULTS)/6_final.spef fast $(TILE_RESULTS)/6_final.spef" \
		| tee $(TILE_REPORTS)/paths_final.rpt

tile-cells-final:
	$(TILE_SESSION) tile-session-cells ROOT_SCRIPT=flow/scripts/report_cells.tcl \
		REPORT_DB=$(TILE_RESULTS)/6_final.odb | tee $(TILE_REPORTS)/cells_final.rpt

tile-synth:
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth
	$(MAKE) --no-print-directory tile-cells

tile-floorplan:
	$(TILE_ORFS) do-floorplan
	$(MAKE) --no-print-directory tile-floorplan-check

tile-place:
	$(TILE_ORFS) do-place
	$(MAKE) --no-print-directory tile-flow-check tile-check tile-timing tile-cells-place

tile-floorplan-check:
	$(TILE_SESSION) tile-session-floorplan ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TILE_RESULTS)/2_floorplan.odb CHECK_SDC=$(TILE_FLOW_SDC) \
		CHECK_LOGS="$(TILE_LOGS)/2_1_floorplan.log" | tee $(TILE_REPORTS)/flow_check_floorplan.rpt

tile-cells:
	$(TILE_SESSION) tile-session-cells ROOT_SCRIPT=flow/scripts/report_cells.tcl \
		REPORT_DB=$(TILE_RESULTS)/1_synth.odb | tee $(TILE_REPORTS)/cells_synth.rpt

tile-cells-place:
	$(TILE_SESSION) tile-session-cells ROOT_SCRIPT=flow/scripts/report_cells.tcl \
		REPORT_DB=$(TILE_RESULTS)/3_place.odb | tee $(TILE_REPORTS)/cells_place.rpt

# The flow's SDC on the placed tile, then the sign-off modes for names that match nothing.
tile-flow-check:
	$(TILE_SESSION) tile-session-flow ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=$(TILE_FLOW_SDC) CHECK_UNCONSTRAINED=1 \
		CHECK_LOGS="$(wildcard $(TILE_LOGS)/2_*.log $(TILE_LOGS)/3_*.log)" | tee $(TILE_REPORTS)/flow_check_place.rpt
	$(TILE_SESSION) tile-session-func ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=constraints/cs_tile_func.sdc | tee $(TILE_REPORTS)/flow_check_func.rpt
	$(TILE_SESSION) tile-session-shift ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=constraints/cs_tile_shift.sdc | tee $(TILE_REPORTS)/flow_check_shift.rpt

tile-check:
	$(TILE_SESSION) tile-session-check ROOT_SCRIPT=flow/checks/check_tile.tcl \
		CHECK_DB=$(TILE_RESULTS)/3_place.odb | tee $(TILE_REPORTS)/check_tile.rpt

tile-timing:
	$(TILE_SESSION) tile-session-timing ROOT_SCRIPT=flow/scripts/report_paths.tcl \
		REPORT_DB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_RESULTS)/3_place.sdc \
		| tee $(TILE_REPORTS)/paths_place.rpt

tile-early:
	$(SIGNOFF) run signoff/cs_tile.toml --early $(TILE_RESULTS)/3_place.odb

# The placed tile by default; TILE_IMAGE_STAGE=6_final for the routed one
TILE_IMAGE_STAGE ?= 3_place
TILE_IMAGE_FILE ?= $(if $(filter 6_final,$(TILE_IMAGE_STAGE)),runs/cs_tile_route.png,runs/cs_tile_place.png)
tile-image:
	$(TILE_SESSION) tile-session-image ROOT_SCRIPT=flow/scripts/layout_boxes.tcl \
		IMAGE_DB=$(TILE_RESULTS)/$(TILE_IMAGE_STAGE).odb IMAGE_BOXES=$(TILE_REPORTS)/layout_boxes.txt
	IMAGE_BOXES=$(TILE_REPORTS)/layout_boxes.txt IMAGE_FILE=$(TILE_IMAGE_FILE) \
		klayout -b -r flow/scripts/layout_picture.py

# RENDERS OF THE ROUTED LAYOUTS
# The GDS of each level drawn by KLayout: cells, macros and routing. The
# SRAMs' GDS is empty (their views are abstracts), so their outlines come
# from their LEF.
RENDER = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -b -r flow/scripts/render_layout.py
RENDER_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef
.PHONY: tile-render top-render
tile-render:
	$(RENDER) -rd gds=$(TILE_RESULTS)/6_final.gds -rd top=cs_tile -rd width=900 \
		-rd title="cs_tile, routed" -rd out=runs/cs_tile_layout.png

top-render:
	$(RENDER) -rd gds=$(TOP_RESULTS)/6_final.gds -rd top=cloudbank_cs -rd width=1200 \
		-rd lef="$(RENDER_LEFS)" -rd title="cloudbank_cs, routed" -rd out=runs/cloudbank_cs_layout.png

.PHONY: tile-clean-floorplan tile-clean-place
tile-clean-floorplan:
	$(TILE_ORFS) clean_floorplan
tile-clean-place:
	$(TILE_ORFS) clean_place

-include flow/cloudbank_cs.mk
-include flow/checks/layout_checks.mk
-include flow/checks/sim_checks.mk
-include flow/checks/power.mk
-include flow/views.mk

# SIGN-OFF
# Every level from its sources to GDS, the tile's views for the top, the
# sign-off command at each level, then the project's own checks. The tile's
# sign-off runs beside the top's flow (it reads only the tile's run); the
# top's 'levels' check reads the tile's run, so the top's sign-off waits for
# it. The own checks that read only the flow's results run beside the top's
# sign-off; the layout checks read the sign-off runs' netlists and
# extraction, so they come last. Each background step writes its log into
# build/, shown when it ends. Every step runs; the target fails at the end
# if any of them failed.
SIGNOFF_JOBS ?= 8
OWN_CHECKS = check-layout check-scan-tile check-scan-top check-four-state check-power-tile check-power-top
OWN_CHECKS_BESIDE = $(filter-out check-layout,$(OWN_CHECKS))

.PHONY: signoff signoff-tile signoff-top own-checks own-checks-beside
signoff:
	$(MAKE) --no-print-directory -j1 tile
	$(MAKE) --no-print-directory -j1 views-tile
	@status=0; \
	( $(MAKE) --no-print-directory signoff-tile > build/signoff_tile.log 2>&1 ) & tile_pid=$$!; \
	top_built=1; $(MAKE) --no-print-directory -j1 top && $(MAKE) --no-print-directory -j1 views-top || { status=1; top_built=0; }; \
	wait $$tile_pid || status=1; cat build/signoff_tile.log; \
	( $(MAKE) --no-print-directory -k own-checks-beside > build/own_checks.log 2>&1 ) & own_pid=$$!; \
	if [ $$top_built = 1 ]; then $(MAKE) --no-print-directory signoff-top || status=1; fi; \
	wait $$own_pid || status=1; cat build/own_checks.log; \
	$(MAKE) --no-print-directory -k check-layout || status=1; \
	exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/cs_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/cloudbank_cs.toml -j $(SIGNOFF_JOBS)

own-checks: $(OWN_CHECKS)

# RELEASE
# The sign-off command's release bars at each level, after 'make signoff',
# each run in a folder of its own (a run empties its folder). Nothing may be
# open: a pending row fails it. Both levels run whatever the other's
# verdict, side by side.
RELEASE_OUT = build/signoff_release
RELEASE_FLAGS ?=
.PHONY: release release-tile release-top
release:
	$(MAKE) --no-print-directory -k -j2 release-tile release-top

release-tile:
	$(SIGNOFF) run signoff/cs_tile.toml --release $(RELEASE_FLAGS) --out $(RELEASE_OUT)/cs_tile -j $(SIGNOFF_JOBS)

release-top:
	$(SIGNOFF) run signoff/cloudbank_cs.toml --release $(RELEASE_FLAGS) --out $(RELEASE_OUT)/cloudbank_cs -j $(SIGNOFF_JOBS)

# RECORD
# When a change of the design has moved its figures further than the record
# check allows since they were last recorded, a whole sign-off run with
# --record writes them to runs/signoff.csv. The sign-off command takes
# --record only in a run of its own ("CI and releases compare figures with
# the record"), so a release reads the figures that such a run wrote.
# record-tile and record-top write the same file: run them one at a time.
RECORD_OUT = build/signoff_record
.PHONY: record-tile record-top
record-tile:
	$(SIGNOFF) run signoff/cs_tile.toml --record --out $(RECORD_OUT)/cs_tile -j $(SIGNOFF_JOBS)

record-top:
	$(SIGNOFF) run signoff/cloudbank_cs.toml --record --out $(RECORD_OUT)/cloudbank_cs -j $(SIGNOFF_JOBS)

own-checks-beside: $(OWN_CHECKS_BESIDE)

# CONTINUOUS INTEGRATION
# The function checks of both levels run beside the tile's flow through
# placement; the top is then synthesized against views of that placed tile.
CI_OUT = build/ci

.PHONY: ci ci-model ci-tile-function ci-top-function ci-tile-layout ci-top-early
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-model ci-tile-function ci-top-function ci-tile-layout
	$(MAKE) --no-print-directory ci-top-early

ci-model:
	python3 model/test_cs_model.py

ci-tile-function:
	$(SIGNOFF) run signoff/cs_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/cs_tile_function -j 3

ci-top-function:
	$(SIGNOFF) run signoff/cloudbank_cs.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/cloudbank_cs_function -j 4

# The flow's stages run one at a time: ORFS's own rules are not written for
# a parallel make.
ci-tile-layout:
	$(MAKE) --no-print-directory -j1 tile-placed
	$(SIGNOFF) run signoff/cs_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/cs_tile_early -j 4

ci-top-early:
	$(MAKE) --no-print-directory -j1 top-tile-abstract
	$(MAKE) --no-print-directory -j1 top-synth
	$(SIGNOFF) run signoff/cloudbank_cs.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/cloudbank_cs_early -j 4
