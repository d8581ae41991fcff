export DESIGN_NAME = cs_tile
export DESIGN_NICKNAME = cs_tile
export PLATFORM = asap7

NUM_GHOSTS ?= 12

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard rtl/tile/*.sv)) rtl/lib/cs_clock_gate.sv
export VERILOG_TOP_PARAMS = NUM_GHOSTS $(NUM_GHOSTS)
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
# the delivered func SDC and what only the flow needs
export SDC_FILE = flow/cs_tile/flow.sdc
export CORNER = WC

# LVT comes first, for the flops and clock buffers. The Makefile bars SLVT in
# mapping, so that only timing repair uses it.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and a second ABC pass inside Yosys give
# slower logic on ASAP7 at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS FOR REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 5

# Hold inside a block is a few ps worse when timed flat across the hierarchy.
export HOLD_SLACK_MARGIN = 10


# FLOORPLAN
export TILE_UTILIZATION = 58
export TILE_ASPECT = 1.5
export TILE_MARGIN = 1.08       # four rows between die and core
export PRE_FLOORPLAN_TCL = flow/cs_tile/floorplan.tcl
export FOOTPRINT_TCL = flow/cs_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/cs_tile/pdn.tcl
export POST_PDN_TCL = flow/cs_tile/bitslice.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = 10
export SCAN_CHAIN_MAX = 500
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = flow/cs_tile/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/cs_tile/detail_place_post.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
export LAYER_PARASITICS_FILE = flow/scripts/asap7_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Each gated branch gets a tree of its own (cts_pre.tcl), so that no delay
# buffers stand ahead of the gates and run in idle cycles. The macro
# insertion delay stays, for the setup it gives after the tree.
TILE_DELAY_BUFFER_DERATE ?= 0
# The root net's own tree (tree), or one buffer for the gates and one for the
# enable registers with delay cells ahead of the latter (hand, cts_pre.tcl).
# hand meets the idle-power limit and tree does not ("Tile idle power: clock
# root trials").
export TILE_CLOCK_ROOT ?= hand
export TILE_GATE_ROOT_CELL ?= BUFx12f_ASAP7_75t_L
export TILE_REGISTER_ROOT_CELL ?= BUFx8_ASAP7_75t_L
export TILE_REGISTER_DELAY_CELL ?= BUFx2_ASAP7_75t_L
export TILE_REGISTER_DELAY_MAX ?= 24
export TILE_REGISTER_DELAY_STOP ?= 8
export PRE_CTS_TCL = flow/cs_tile/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
	-delay_buffer_derate $(TILE_DELAY_BUFFER_DERATE)
# Port budgets count from the tree's mean arrival: timing repair waits for
# the SDC to be read again after the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = flow/cs_tile/cts_post.tcl
# Every gated branch is brought to one insertion target at SS, the latest
# branch's mean less the tolerance, by buffers below its gate: after the tree
# (cts_post.tcl) and again on the extracted wires in the ECO stage.
export CLOCK_BRANCH_PROCS = flow/scripts/clock_branch_procs.tcl
export CLOCK_BALANCE_TCL = flow/scripts/clock_balance.tcl
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_MAX = 8
export ECO_BALANCE_CLOCK ?= 1
# In the ECO stage only branches early against the mean arrival are raised
# (clock_balance.tcl, target_rule); the latest-branch rule ratcheted.
export CLOCK_BALANCE_ECO_TARGET ?= mean

# ROUTING REPAIR
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1
