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

# UNGATED BRANCH (TILE_CLOCK_ROOT = hand)
# The enable registers' root is brought to the mean arrival of all registers,
# against which the port budgets count, by delay cells ahead of it, one at a
# time until it is within TILE_REGISTER_DELAY_STOP ps of that mean at SS.
if {$::env(TILE_CLOCK_ROOT) eq "hand"} {
  set block [ord::get_db_block]
  # insert_buffer may number the name that it was given
  set register_root ""
  foreach inst [$block getInsts] {
    if {[string match clk_regs_root* [$inst getName]]} { lappend register_root $inst }
  }
  if {[llength $register_root] != 1} {
    error "TILE_CLOCK_ROOT is hand but [llength $register_root] instances named clk_regs_root*"
  }
  set units [expr {double([$block getDefUnits])}]
  lassign [$register_root getLocation] root_x root_y
  set delay_cells 0
  for {set round 0} {$round <= $::env(TILE_REGISTER_DELAY_MAX)} {incr round} {
    set branches [clock_balance::measure clk]
    set all {}
    dict for {branch times} $branches { lappend all {*}$times }
    set target [clock_branches::mean $all]
    set ungated [clock_branches::mean [dict get $branches "clk (no gate)"]]
    utl::report [format "Ungated branch: %.1f ps against the mean %.1f ps, %d delay cells" $ungated $target $delay_cells]
    if {$ungated >= $target - $::env(TILE_REGISTER_DELAY_STOP)} break
    if {$round == $::env(TILE_REGISTER_DELAY_MAX)} {
      error "ungated branch still [format %.1f [expr {$target - $ungated}]] ps early after $delay_cells delay cells"
    }
    insert_buffer -buffer_cell $::env(TILE_REGISTER_DELAY_CELL) -load_pins [get_pins [$register_root getName]/A] \
      -location [list [expr {$root_x / $units}] [expr {$root_y / $units}]] \
      -buffer_name clock_balance_regs -net_name clock_balance_regs_net
    incr delay_cells
    estimate_parasitics -placement
  }
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
