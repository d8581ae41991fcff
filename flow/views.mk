# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and SDC of each level, from its final
# database. The top's models read the tile's views from this target.
VIEWS_DIR ?= build/views
VIEWS_TILE_RESULTS ?= $(TILE_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_TOP_TILE ?= $(VIEWS_DIR)/cs_tile
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
views_libs = $(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*)
VIEWS_SRAM_LIBS = $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram7_64x21.lib
VIEWS_SRAM_NOTE = SRAM arcs come from the typical fakeram Liberty at every corner, the only view the macros have, so figures through them are estimates

VIEWS_SESSION = PLATFORM_DIR=$(VIEWS_PLATFORM) $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_FILES = $(1).gds $(1).lef $(1).v $(1)_pwr.v $(1)_func.sdc $(1)_shift.sdc $(1)_final.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)

# One openroad session for each step, its command and output logged beside the views
# $(1) log name, $(2) level, then the session's settings and script
define views_run
	@echo "views: $(2) $(1)"
	@echo '$(3) $(VIEWS_SESSION) $(4)' > $(VIEWS_DIR)/$(2)/logs/$(1).log
	@$(3) $(VIEWS_SESSION) $(4) >> $(VIEWS_DIR)/$(2)/logs/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(2)/logs/$(1).log; echo "views: $(1) of $(2) failed"; exit 1; }

endef

# Extraction, then the timing model on it, at one corner
# $(1) level, $(2) results folder, $(3) corner, $(4) libraries beside the cells, $(5) note
define views_corner
$(call views_run,extract_$(3),$(1),VIEWS_ODB=$(2)/6_final.odb VIEWS_CORNER=$(3) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef,flow/views/extract.tcl)
$(call views_run,model_$(3),$(1),VIEWS_ODB=$(2)/6_final.odb VIEWS_CORNER=$(3) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef VIEWS_CLOCKS=flow/views/$(1)_clocks.sdc \
	VIEWS_LIB_FILES="$(call views_libs,$(3)) $(4)" VIEWS_LIB=$(VIEWS_DIR)/$(1)/$(1)_$(3).lib \
	VIEWS_NOTE="$(5)",flow/views/timing_model.tcl)
endef

# Every view of one level
# $(1) level, $(2) results folder, $(3) libraries beside the cells ("CORNER" for the corner), $(4) note
define views_level
	@for input in $(addprefix $(2)/6_final.,odb gds v spef sdc) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc; do \
		test -s $$input || { echo "views: $$input is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	cp $(2)/6_final.sdc $(VIEWS_DIR)/$(1)/$(1)_final.sdc
	cp constraints/$(1)_func.sdc $(VIEWS_DIR)/$(1)/$(1)_func.sdc
	cp constraints/$(1)_shift.sdc $(VIEWS_DIR)/$(1)/$(1)_shift.sdc
$(call views_run,abstract,$(1),VIEWS_ODB=$(2)/6_final.odb VIEWS_OUT=$(VIEWS_DIR)/$(1),flow/views/abstract.tcl)
$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(1),$(2),$(corner),$(subst CORNER,$(corner),$(3)),$(4)))
	@printf '%s\n' \
		"$(1) views from $(2)/6_final.*" \
		"$(1).gds: the final layout$(if $(filter cloudbank_cs,$(1)), with the tile layout merged)" \
		"$(1).lef: write_abstract_lef -bloat_occupied_layers" \
		"$(1)_SS.lib, _TT.lib, _FF.lib: write_timing_model, one session per corner, clocks only ($(1)_clocks.sdc)" \
		"$(1).v: the flow's final netlist; $(1)_pwr.v: with supply pins and physical cells, for LVS" \
		"$(1)_SS.spef, _TT.spef, _FF.spef: extract_parasitics per corner name; ASAP7 has one rule set, so the three are the same extraction" \
		"$(1)_func.sdc, _shift.sdc: the modes as delivered; $(1)_final.sdc: the flow's 6_final.sdc" \
		$(if $(4),"$(4)") > $(VIEWS_DIR)/$(1)/README
	@for view in $(call VIEWS_FILES,$(1)); do \
		test -s $(VIEWS_DIR)/$(1)/$$view || { echo "views: $(VIEWS_DIR)/$(1)/$$view was not written"; exit 1; }; \
	done
	@ls -l $(VIEWS_DIR)/$(1)
endef

.PHONY: views views-tile views-top
views:
	$(MAKE) --no-print-directory views-tile
	$(MAKE) --no-print-directory views-top

views-tile:
	$(call views_level,cs_tile,$(VIEWS_TILE_RESULTS))

# The tile's model at the same corner, from views-tile or VIEWS_TOP_TILE
views-top:
	@for corner in $(VIEWS_CORNERS); do \
		test -s $(VIEWS_TOP_TILE)/cs_tile_$$corner.lib || { echo "views: $(VIEWS_TOP_TILE)/cs_tile_$$corner.lib is missing; make views-tile"; exit 1; }; \
	done
	$(call views_level,cloudbank_cs,$(VIEWS_TOP_RESULTS),$(VIEWS_SRAM_LIBS) $(VIEWS_TOP_TILE)/cs_tile_CORNER.lib,$(VIEWS_SRAM_NOTE))
