set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM's clock pin joins the leaf net, among those fed from its old
# clock net and clocking the top's own registers, whose driver is nearest
# the pin. Leaves of the macro tree, which feeds the tiles ahead of their
# inner latency, are left out.
proc leaf_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      # through the tree's buffers and the port buffer ahead of it
      if {[regexp {^BUF} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend found $net
    }
  }
  return $found
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  # the SRAMs of spine row r take a leaf of that row's register tree
  if {[regexp {^u_(ibuf|obuf|grid)([0-9]+)/} [[$iterm getInst] getName] -> kind row]} {
    set row_root [$block findNet clk_region_row$row]
    if {$row_root ne "NULL"} {
      set root $row_root
    }
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "No register leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::report [format "%s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Gates that clock_trunk.tcl fixed beside their gate roots are free again.
if {[info exists ::clustered_gates]} {
  foreach gate $::clustered_gates {
    $gate setPlacementStatus PLACED
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port budgets from the registers' mean clock arrival, which
# exists only once the tree is built; the flow unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPINE REGISTERS AGAINST THE TILES
# Each region root and gated branch is delayed below its driver until its
# registers see the clock when the neighbouring tiles' port registers do
# (clock_trunk.tcl, clock_balance.tcl), at SS.
source $::env(CLOCK_BRANCH_PROCS)
source $::env(CLOCK_BALANCE_TCL)
source $::env(TOP_CLOCK_TRUNK_TCL)
set clock_branches::corner [lindex $::env(CORNERS) 0]
clock_trunk::equalize_taps clk $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_TAP_CELL) $::env(CLOCK_BALANCE_MAX) 1
set targets [clock_trunk::targets clk $::env(TOP_TILE_SLOW_LIB)]
clock_balance::run clk $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_MAX) 1 $targets
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
