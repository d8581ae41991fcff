# PORT BUDGETS AFTER THE TREE
# The SDC counts port budgets from the registers' mean clock arrival, which
# exists only once the tree is built; the flow unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
