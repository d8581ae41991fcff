# PORT BUDGETS AFTER THE TREE
# The SDC counts port budgets from the registers' mean clock arrival, which
# exists only once the tree is built; the flow unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# One insertion target at SS, the delay below each gate (clock_balance.tcl).
source $::env(CLOCK_BRANCH_PROCS)
source $::env(CLOCK_BALANCE_TCL)
set clock_branches::corner [lindex $::env(CORNERS) 0]
clock_balance::run clk $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_MAX) 1
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
