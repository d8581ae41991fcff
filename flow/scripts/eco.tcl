source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# EXTRACTED PARASITICS
# The flow's SPEF of the routed layout, read for each corner, so that repair
# sees the slack that sign-off sees.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc worst_slacks {} {
  set found {}
  foreach side {max min} {
    lappend found [sta::worst_slack_cmd $side]
  }
  return $found
}

# PLAIN NAMES
# Cells and nets named after a bit of a bus port, such as scan_in[3]_scan,
# are read by SPEF readers as bus bits, and their pins were left without
# parasitics at sign-off. Scan stitching now names them plainly; older
# databases are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(\w+)\[([0-9]+)\](_\w+)$} [$object getName] -> base bit rest]} {
    $object rename ${base}_${bit}${rest}
    incr renamed
  }
}
# A net that shares its name with a cell stops the gate-level netlist's
# reader and loses its parasitics: the first balancing buffers of the tile
# were named from one counter with their nets.
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::report "ECO: $renamed cells and nets renamed"

# ECO_RENAME_ONLY writes the renamed database and stops: the top's first ECO
# on its routed run 2 left 1,816 M1 and M2 spacing violations after three
# rounds of detailed routing and was stopped, and the names still had to be
# mended for sign-off.
if {[env_var_equals ECO_RENAME_ONLY 1]} {
  if {!$renamed} {
    utl::report "ECO: nothing to repair, the routed database stands"
    exit
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# CELLS BEFORE THE CHANGES
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CLOCK BRANCHES
# Where the flow asks for it, the gated branches are balanced on the
# extracted wires (flow/scripts/clock_balance.tcl) before any repair.
set balanced 0
if {[env_var_equals ECO_BALANCE_CLOCK 1]} {
  source $::env(CLOCK_BRANCH_PROCS)
  source $::env(CLOCK_BALANCE_TCL)
  set clock_branches::corner [lindex $::env(CORNERS) 0]
  # the top's roots and targets come from its clock trunk
  set targets {}
  if {[env_var_exists_and_non_empty TOP_CLOCK_TRUNK_TCL]} {
    source $::env(TOP_CLOCK_TRUNK_TCL)
    set targets [clock_trunk::targets clk $::env(TOP_TILE_SLOW_LIB)]
  }
  global_route -start_incremental
  set balanced [clock_balance::run clk $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELL) \
    $::env(CLOCK_BALANCE_MAX) 0 $targets]
  if {$balanced} {
    remove_fillers
  }
}

lassign [worst_slacks] setup_before hold_before
set slew_misses [sta::max_slew_violation_count]
utl::report [format "ECO before: setup %.1f ps, hold %.1f ps, %d slew misses" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}] $slew_misses]
if {$setup_before >= 0 && $hold_before >= 0 && !$slew_misses && !$balanced} {
  if {!$renamed} {
    utl::report "ECO: nothing to repair, the routed database stands"
    exit
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
# Slew first (sign-off found 39 pins over 320 ps on the first routed tile),
# then setup and hold at both corners, on the extracted wires. Fill cells go
# first so that new and resized cells find room.
if {!$balanced} {
  remove_fillers
  global_route -start_incremental
}
repair_design_helper
repair_timing_helper
# hold misses where a short and a long path share an endpoint (mend_hold.tcl)
if {[env_var_exists_and_non_empty MEND_HOLD_TCL]} {
  source $::env(MEND_HOLD_TCL)
  mend_hold::run [lindex $::env(CORNERS) end] [lindex $::env(CORNERS) 0] $::env(MEND_HOLD_CELL) \
    $::env(HOLD_SLACK_MARGIN) 12
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires; the
# router then mends those nets only.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $changed] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final report and the GDS start again from here.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
