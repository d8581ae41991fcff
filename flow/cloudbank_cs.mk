# TOP
TOP_WORK = build/cloudbank_cs
TOP_VARIANT = base
TOP_RESULTS = $(TOP_WORK)/results/asap7/cloudbank_cs/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cloudbank_cs/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/cloudbank_cs/$(TOP_VARIANT)
TOP_CORES = 6
# the delivered func SDC and what only the flow needs
TOP_FLOW_SDC = flow/cloudbank_cs/flow.sdc

# Tile views: the hand-off views of the routed tile (make views-tile), or an
# early abstract of a placed tile written there by top-tile-abstract
TOP_TILE_VIEWS ?= build/views/cs_tile

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/cloudbank_cs/config.mk WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# openroad sessions of our own read the libraries and layers that the flow used
TOP_SESSION = $(TOP_ORFS) --eval='top-session-%: ; @$$(OPENROAD_CMD) -no_splash $$(ROOT_SCRIPT)'

.PHONY: top-views top-synth top-floorplan top-place top-cells top-cells-place top-flow-check top-check top-inputs top-timing top-image top-early
top-views:
	@for view in $(TOP_TILE_VIEWS)/cs_tile.lef $(TOP_TILE_VIEWS)/cs_tile_SS.lib $(TOP_TILE_VIEWS)/cs_tile_FF.lib; do \
		test -f $$view || { echo "top-views: $$view is missing; make top-tile-abstract writes early views"; exit 1; }; \
	done

top-synth: top-views
	$(TOP_ORFS) synth
	$(MAKE) --no-print-directory top-cells

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-flow-check top-timing top-cells-place top-check top-inputs INPUTS_STAGE=3_place

# Clock tree to GDS, each stage from the saved database of the stage before it
.PHONY: top top-cts top-grt top-route top-finish top-timing-cts top-timing-grt top-cells-final top-eco top-eco-round top-timing-final
top: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory top-timing-cts top-inputs INPUTS_STAGE=4_cts
	$(TOP_ORFS) grt
	$(MAKE) --no-print-directory top-timing-grt top-inputs INPUTS_STAGE=5_1_grt
	$(TOP_ORFS) route
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory top-eco

top-cts:
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-timing-cts top-inputs INPUTS_STAGE=4_cts

top-grt:
	$(TOP_ORFS) do-grt
	$(MAKE) --no-print-directory top-timing-grt top-inputs INPUTS_STAGE=5_1_grt

top-route:
	$(TOP_ORFS) do-route

top-finish:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(MAKE) --no-print-directory top-cells-final top-timing-final

# ECO on the routed top, in rounds. Each round repairs on the extraction of
# the round before, and a round that finds nothing to repair ends the stage;
# TOP_ECO_ROUNDS caps the rounds. A round's new cells have no extracted
# wires in its own session, so rounds from the third on repair to a setup
# margin of TOP_ECO_LATE_SETUP_MARGIN ps in place of SETUP_SLACK_MARGIN.
# No round swaps pins (ECO_SKIP_PIN_SWAP), since a swap's gain is read on
# reconnected nets of zero length.
ECO_ROUND ?= 1
TOP_ECO_ROUNDS ?= 4
TOP_ECO_LATE_SETUP_MARGIN ?= 17
top-eco:
	@changed=0; for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
		late=; if [ $$round -ge 3 ]; then late=SETUP_SLACK_MARGIN=$(TOP_ECO_LATE_SETUP_MARGIN); fi; \
		$(MAKE) --no-print-directory top-eco-round ECO_ROUND=$$round $$late || exit 1; \
		if grep -q "nothing to repair" $(TOP_LOGS)/7_eco_$$round.log; then break; fi; \
		changed=1; $(TOP_ORFS) do-6_report || exit 1; \
	done; \
	if [ $$changed = 1 ]; then $(TOP_ORFS) do-gds || exit 1; fi
	$(MAKE) --no-print-directory top-cells-final top-timing-final top-inputs

top-eco-round:
	$(TOP_SESSION) top-session-eco ROOT_SCRIPT=flow/scripts/eco.tcl ECO_SDC_FILE=$(TOP_FLOW_SDC) \
		ECO_SKIP_PIN_SWAP=1 2>&1 | tee $(TOP_LOGS)/7_eco_$(ECO_ROUND).log

top-timing-final:
	$(TOP_SESSION) top-session-timing ROOT_SCRIPT=flow/cloudbank_cs/report_paths.tcl \
		REPORT_DB=$(TOP_RESULTS)/6_final.odb REPORT_SDC=$(TOP_RESULTS)/6_final.sdc REPORT_PROPAGATED=1 \
		REPORT_SPEF=$(TOP_RESULTS)/6_final.spef | tee $(TOP_REPORTS)/paths_final.rpt

top-timing-cts:
	$(TOP_SESSION) top-session-timing ROOT_SCRIPT=flow/cloudbank_cs/report_paths.tcl \
		REPORT_DB=$(TOP_RESULTS)/4_cts.odb REPORT_SDC=$(TOP_RESULTS)/4_cts.sdc REPORT_PROPAGATED=1 \
		| tee $(TOP_REPORTS)/paths_cts.rpt

top-timing-grt:
	$(TOP_SESSION) top-session-timing ROOT_SCRIPT=flow/cloudbank_cs/report_paths.tcl \
		REPORT_DB=$(TOP_RESULTS)/5_1_grt.odb REPORT_SDC=$(TOP_RESULTS)/5_1_grt.sdc REPORT_PROPAGATED=1 \
		| tee $(TOP_REPORTS)/paths_grt.rpt

top-cells-final:
	$(TOP_SESSION) top-session-cells ROOT_SCRIPT=flow/cloudbank_cs/report_cells.tcl \
		REPORT_DB=$(TOP_RESULTS)/6_final.odb | tee $(TOP_REPORTS)/cells_final.rpt

top-cells:
	$(TOP_SESSION) top-session-cells ROOT_SCRIPT=flow/cloudbank_cs/report_cells.tcl \
		REPORT_DB=$(TOP_RESULTS)/1_synth.odb | tee $(TOP_REPORTS)/cells_synth.rpt

top-cells-place:
	$(TOP_SESSION) top-session-cells ROOT_SCRIPT=flow/cloudbank_cs/report_cells.tcl \
		REPORT_DB=$(TOP_RESULTS)/3_place.odb | tee $(TOP_REPORTS)/cells_place.rpt

# The flow's SDC on the placed top, then the sign-off modes for names that match nothing.
# The tiles' scan inputs are unconstrained on purpose: the func SDC declares
# false every path into them from the scan_in ports, their only start points
# (the proof is make check-scan-func).
TOP_UNCONSTRAINED_ALLOW = u_tile*/scan_in*
top-flow-check:
	$(TOP_SESSION) top-session-flow ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(TOP_FLOW_SDC) CHECK_UNCONSTRAINED=1 \
		CHECK_UNCONSTRAINED_ALLOW='$(TOP_UNCONSTRAINED_ALLOW)' \
		CHECK_LOGS="$(wildcard $(TOP_LOGS)/2_*.log $(TOP_LOGS)/3_*.log)" | tee $(TOP_REPORTS)/flow_check_place.rpt
	$(TOP_SESSION) top-session-func ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=constraints/cloudbank_cs_func.sdc | tee $(TOP_REPORTS)/flow_check_func.rpt
	$(TOP_SESSION) top-session-shift ROOT_SCRIPT=flow/scripts/check_flow.tcl \
		CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=constraints/cloudbank_cs_shift.sdc | tee $(TOP_REPORTS)/flow_check_shift.rpt

# The stream inputs' path from port to beat register (check_inputs.tcl)
INPUTS_STAGE ?= 6_final
top-inputs:
	$(TOP_SESSION) top-session-inputs ROOT_SCRIPT=flow/cloudbank_cs/check_inputs.tcl \
		CHECK_DB=$(TOP_RESULTS)/$(INPUTS_STAGE).odb | tee $(TOP_REPORTS)/inputs_$(INPUTS_STAGE).rpt

top-check:
	$(TOP_SESSION) top-session-check ROOT_SCRIPT=flow/checks/check_top.tcl \
		CHECK_DB=$(TOP_RESULTS)/3_place.odb | tee $(TOP_REPORTS)/check_top.rpt

top-timing:
	$(TOP_SESSION) top-session-timing ROOT_SCRIPT=flow/cloudbank_cs/report_paths.tcl \
		REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc \
		| tee $(TOP_REPORTS)/paths_place.rpt

# CLOCK ARRIVALS
# Each branch of the top's tree, the arrival at every tile's clock pin and
# its port registers, and at the top's registers that talk to each tile, one
# session a corner (CLOCK_STAGE as for the tile).
TOP_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib
.PHONY: top-clocks
top-clocks:
	@for corner in $(CLOCK_CORNERS); do \
		case $$corner in SS) libs="$(call clock_libs,SS)";; TT) libs="$(call clock_libs,TT)";; FF) libs="$(call clock_libs,FF)";; esac; \
		$(CLOCK_SESSION) CLOCK_CORNER=$$corner CLOCK_LIB_FILES="$$libs $(TOP_SRAM_LIBS) $(TOP_TILE_VIEWS)/cs_tile_$$corner.lib" \
		CLOCK_TILE_LIB=$(TOP_TILE_VIEWS)/cs_tile_$$corner.lib \
		REPORT_DB=$(TOP_RESULTS)/$(CLOCK_STAGE).odb REPORT_SDC=constraints/cloudbank_cs_func.sdc \
		CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(TOP_RESULTS)/6_final.spef) \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit flow/scripts/clock_branches.tcl \
		> $(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt 2>&1 || { tail $(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; exit 1; }; \
		sed -n '/^Clock branches/,$$p' $(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done

# The placed top by default; TOP_IMAGE_STAGE=6_final for the routed one
TOP_IMAGE_STAGE ?= 3_place
TOP_IMAGE_FILE ?= $(if $(filter 6_final,$(TOP_IMAGE_STAGE)),runs/cloudbank_cs_route.png,runs/cloudbank_cs_place.png)
top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb IMAGE_FILE=$(TOP_IMAGE_FILE) \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit flow/cloudbank_cs/save_layout.tcl

top-early:
	$(SIGNOFF) run signoff/cloudbank_cs.toml --early $(TOP_RESULTS)/3_place.odb

# EARLY TILE VIEWS
# From the latest tile database, one openroad session for each corner
TILE_ABSTRACT_ODB ?= $(lastword $(wildcard $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/6_final.odb))
TILE_ABSTRACT_SPEF ?= $(wildcard $(TILE_RESULTS)/6_final.spef)
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_ABSTRACT = TILE_ODB=$(TILE_ABSTRACT_ODB) TILE_SPEF=$(TILE_ABSTRACT_SPEF) \
	TILE_ABSTRACT_DIR=$(TOP_TILE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: top-tile-abstract
top-tile-abstract:
	@test -n "$(TILE_ABSTRACT_ODB)" || { echo "top-tile-abstract: no placed tile database in $(TILE_RESULTS)"; exit 1; }
	$(TOP_ABSTRACT) TILE_CORNER=SS TILE_WRITE_LEF=1 \
		TILE_LIB_FILES="$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*)" \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit flow/cloudbank_cs/tile_abstract.tcl
	$(TOP_ABSTRACT) TILE_CORNER=FF TILE_WRITE_LEF=0 \
		TILE_LIB_FILES="$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*)" \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit flow/cloudbank_cs/tile_abstract.tcl
	$(TOP_ABSTRACT) TILE_CORNER=TT TILE_WRITE_LEF=0 \
		TILE_LIB_FILES="$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*VT_TT_nldm_2[12]*.lib*)" \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit flow/cloudbank_cs/tile_abstract.tcl
	@# the tile's layout goes with the views it was written from
	@if [ -f $(TILE_RESULTS)/6_final.gds ] && [ "$(notdir $(TILE_ABSTRACT_ODB))" = 6_final.odb ]; then \
		cp $(TILE_RESULTS)/6_final.gds $(TOP_TILE_VIEWS)/cs_tile.gds; \
	else rm -f $(TOP_TILE_VIEWS)/cs_tile.gds; fi
