# SIMULATION CHECKS
FLOW_HOME ?= /opt/orfs/flow
TILE_NETLIST ?= build/cs_tile/results/asap7/cs_tile/base/6_final.v
TOP_NETLIST ?= build/cloudbank_cs/results/asap7/cloudbank_cs/base/6_final.v
CHECKS_OUT ?= build/checks
SIM_JOBS ?= 2

# SCAN SHIFT
# Cell models come from the typical Liberty files of every Vt that the flow loads.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_SHIFT = python3 -B flow/checks/scan_shift/scan_shift.py $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	--limit 500 --jobs $(SIM_JOBS)
SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram7_64x21.v

.PHONY: check-scan-tile check-scan-top check-four-state
check-scan-tile:
	@$(SCAN_SHIFT) --top cs_tile --chains 10 --netlist $(TILE_NETLIST) --out $(CHECKS_OUT)/scan_tile

# Every tile instance takes the tile's netlist.
check-scan-top:
	@$(SCAN_SHIFT) --top cloudbank_cs --chains 92 --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
		$(addprefix --model ,$(SRAM_MODELS)) --out $(CHECKS_OUT)/scan_top

# FOUR-STATE RESET
# FOUR_STATE_REPLACE names RTL files that stand in for the design's files of the same name.
FOUR_STATE_RESET_NS ?= 20
FOUR_STATE_CYCLES ?= 200
FOUR_STATE_REPLACE ?=
FOUR_STATE = python3 -B flow/checks/four_state/four_state.py --reset-ns $(FOUR_STATE_RESET_NS) \
	--cycles $(FOUR_STATE_CYCLES) $(addprefix --replace ,$(FOUR_STATE_REPLACE))

# Both levels run, and the target fails if either does.
check-four-state:
	@status=0; \
	$(FOUR_STATE) --design designs/cs_tile.json --out $(CHECKS_OUT)/four_state_tile || status=1; \
	$(FOUR_STATE) --design designs/cloudbank_cs.json $(addprefix --model ,$(SRAM_MODELS)) \
		--out $(CHECKS_OUT)/four_state_top || status=1; \
	exit $$status
