# LAYOUT CHECKS
CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = $(or $(OPENROAD),openroad) -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_STA = sta -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# Final databases of the flow; sign-off's layout/final.odb serves as well,
# except for the bit-slice report, which needs the flow's instance properties.
CHECKS_TILE_RESULTS ?= $(or $(TILE_RESULTS),build/cs_tile/results/asap7/cs_tile/base)
CHECKS_TOP_RESULTS ?= $(or $(TOP_RESULTS),build/cloudbank_cs/results/asap7/cloudbank_cs/base)
LAYOUT_TILE_DB ?= $(CHECKS_TILE_RESULTS)/6_final.odb
LAYOUT_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb

# Flat timing reads sign-off's netlists and parasitics by default. For the
# flow's own results give FLAT_*_NETLIST as 6_final.v and every FLAT_*_SPEF as
# 6_final.spef; FLAT_PARASITICS=0 times without SPEF, and FLAT_IDEAL_CLOCKS=1
# keeps the clocks ideal for a netlist without a tree (both estimates only).
FLAT_TOP_NETLIST ?= build/signoff/cloudbank_cs/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/cs_tile/layout/final.v
FLAT_TOP_SPEF_SS ?= build/signoff/cloudbank_cs/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= build/signoff/cloudbank_cs/parasitics/FF.spef
FLAT_TILE_SPEF_SS ?= build/signoff/cs_tile/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= build/signoff/cs_tile/parasitics/FF.spef
FLAT_PARASITICS ?= 1
FLAT_IDEAL_CLOCKS ?= 0
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_SDC_func ?= constraints/cloudbank_cs_func.sdc
FLAT_SDC_shift ?= constraints/cloudbank_cs_shift.sdc
FLAT_PATHS ?= 10
FLAT_LIB_DIR ?= $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM

# Final utilization ceilings: the tile's placement check and the top's
# floorplan setting
UTILIZATION_MAX_TILE ?= 70
UTILIZATION_MAX_TOP ?= 60
SLVT_MAX_PCT ?= 25
CHANNEL_MAX_UM ?= 12

LAYOUT_CHECK_ENV = LAYOUT_TILE_DB=$(LAYOUT_TILE_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) \
	LAYOUT_DBS="$(LAYOUT_TILE_DB) $(LAYOUT_TOP_DB)" \
	UTILIZATION_MAX_TILE=$(UTILIZATION_MAX_TILE) UTILIZATION_MAX_TOP=$(UTILIZATION_MAX_TOP) \
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	BITSLICE_REPORT=$(CHECKS_OUT)/bitslice_final.rpt

# One sta session for each mode and corner, one after the other; every session
# runs, and the target fails if any of them fails or stops.
define flat_sessions
	@mkdir -p $(CHECKS_OUT)/$(1)
	@failed=0; applicable=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			case $$mode in func) sdc=$(FLAT_SDC_func) ;; shift) sdc=$(FLAT_SDC_shift) ;; *) sdc=unknown_mode_$$mode ;; esac; \
			case $$corner in SS) top_spef=$(FLAT_TOP_SPEF_SS); tile_spef=$(FLAT_TILE_SPEF_SS) ;; \
				FF) top_spef=$(FLAT_TOP_SPEF_FF); tile_spef=$(FLAT_TILE_SPEF_FF) ;; esac; \
			if [ "$(FLAT_PARASITICS)" = 0 ]; then top_spef=; tile_spef=; fi; \
			log=$(CHECKS_OUT)/$(1)/$${mode}_$$corner.log; \
			FLAT_CHECK=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc \
				FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
				FLAT_TOP_SPEF=$$top_spef FLAT_TILE_SPEF=$$tile_spef FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
				FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_PATHS=$(FLAT_PATHS) \
				FLAT_REPORT=$(CHECKS_OUT)/$(1)/paths_$${mode}_$$corner.rpt \
				$(CHECKS_STA) flow/checks/flat_timing.tcl > $$log 2>&1; \
			status=$$?; \
			grep -v '^Warning 1212' $$log; \
			grep -q ': NOT APPLICABLE' $$log || applicable=$$((applicable + 1)); \
			if [ $$status -ne 0 ]; then \
				failed=$$((failed + 1)); \
				grep -q "^$(1) $$mode $$corner: FAIL" $$log || echo "$(1) $$mode $$corner: FAIL, the session stopped (exit $$status)"; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-$(subst _,-,$(1)): FAIL, $$failed sessions failed"; exit 1; fi; \
	if [ $$applicable -eq 0 ]; then echo "check-$(subst _,-,$(1)): NOT APPLICABLE in any mode"; exit 0; fi; \
	echo "check-$(subst _,-,$(1)): PASS"
endef

# SCAN INPUTS IN FUNC MODE
# The proof behind the func SDC's false path from scan_in[0..79] into the
# tiles: on the flat netlist those ports reach only SI pins whose SE is scan_en.
SCAN_FUNC_PORTS ?= $(foreach chain,$(shell seq 0 79),scan_in[$(chain)])
.PHONY: check-scan-func
check-scan-func:
	@mkdir -p $(CHECKS_OUT)
	@SCAN_FUNC_LIB_DIR=$(FLAT_LIB_DIR) SCAN_FUNC_TOP_NETLIST=$(FLAT_TOP_NETLIST) SCAN_FUNC_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
		SCAN_FUNC_PORTS='$(SCAN_FUNC_PORTS)' $(CHECKS_STA) flow/checks/scan_func.tcl > $(CHECKS_OUT)/scan_func.log 2>&1; \
		status=$$?; grep -E '^(FAIL|scan_func)' $(CHECKS_OUT)/scan_func.log | head -20; \
		grep -q '^scan_func: ' $(CHECKS_OUT)/scan_func.log || echo "scan_func: FAIL, the session stopped (exit $$status)"; \
		exit $$status

.PHONY: check-layout check-flat-timing check-utilization check-slvt check-channels check-clock-slew check-bitslice-final
check-layout: check-utilization check-slvt check-channels check-bitslice-final check-clock-slew check-flat-timing check-scan-func

check-flat-timing:
	$(call flat_sessions,flat_timing)

check-clock-slew:
	$(call flat_sessions,clock_slew)

check-utilization check-slvt check-channels check-bitslice-final: check-%:
	@mkdir -p $(CHECKS_OUT)
	@$(LAYOUT_CHECK_ENV) LAYOUT_CHECK=$(patsubst %-final,%,$*) $(CHECKS_OPENROAD) flow/checks/layout_checks.tcl \
		> $(CHECKS_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO ODB' $(CHECKS_OUT)/$*.log; \
	if [ $$status -ne 0 ]; then grep -q ": FAIL" $(CHECKS_OUT)/$*.log || echo "$*: FAIL, the session stopped (exit $$status)"; exit 1; fi
