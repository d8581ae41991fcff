set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM's clock pin gets a driver of its own beside the pin, fed from the
# net above the leaf, among those of its row's register tree, whose driver
# is nearest the pin: the SRAM sees the depth of that leaf, and no leaf
# carries a long wire to a macro pin. (Hung on a leaf itself, u_obuf3's pin
# saw 199.5 ps of slew after the tree.) A leaf that is the row's region root
# itself feeds the driver, so that the SRAM follows that root's balancing.
# Leaves of the macro tree, which feeds the tiles ahead of their inner
# latency, are left out.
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

set units [expr {double([$block getDefUnits])}]
set sram_clock_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set root [$block findNet $root_name]
  # the SRAMs of spine row r take a leaf of that row's register tree
  if {[regexp {^u_(ibuf|obuf|grid)([0-9]+)/} [$sram getName] -> kind row]} {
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
    utl::error FLW 921 "No register leaf of $root_name for [$sram getName]"
  }
  set above $best
  if {$best ne $root} {
    set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }

  set unit [lindex [split [$sram getName] /] 0]
  set net [odb::dbNet_create $block clk_sram_$unit]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$unit]
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # beside the pin, outside the macro; the placer legalises it
  set box [$sram getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - int(3 * $units) : [$box xMax] + int(1 * $units)}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s/clk driven from %s, beside leaf %s, whose driver is %.1f um from the pin" [$sram getName] \
    [$above getName] [$best getName] [expr {$best_distance / $units}]]
}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port budgets from the registers' mean clock arrival, which
# exists only once the tree is built; the flow unset SDC_FILE by now. It is
# read again once the branches are balanced, since the mean moves with them.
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

# ALWAYS-ON BRANCH
# Its port registers against the mean of every register, at both corners
clock_trunk::balance_awake clk {*}$::env(CLOCK_AWAKE_CELLS) $::env(CLOCK_BALANCE_MAX)
estimate_parasitics -placement
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# INPUT HOLD DELAY
# Setup is repaired first: a stream input's setup path runs through TVALID's
# tree to the same register, and its slack bounds the delay.
repair_timing_helper -setup
source $::env(INPUT_HOLD_TCL)
input_hold::place {*}$::env(INPUT_HOLD_CELLS) $::env(INPUT_HOLD_MARGIN) $::env(INPUT_HOLD_SETUP_MARGIN) 4
estimate_parasitics -placement

# STREAM READY INPUTS
# TREADY reaches a few registers by short paths and the 64 output data
# enables by long ones. Its hold delay goes on the short paths' own inputs,
# since repair would put it on the shared net ahead of the enables. The
# margin is wider than repair's, so that global route's estimate leaves
# repair nothing to add there.
source $::env(MEND_HOLD_TCL)
mend_hold::run [lindex $::env(CORNERS) end] [lindex $::env(CORNERS) 0] $::env(MEND_HOLD_CELL) \
  $::env(TREADY_HOLD_MARGIN) 12 $::env(INPUT_HOLD_SETUP_MARGIN) [get_ports m_axis*_tready]

# TVALID reaches its register by a short path and the beat gate, the ANDs
# and the root gate's enable by long ones, so the register's hold delay goes
# on its own input as well. SS is the harder corner for it: the register is
# on the always-on branch, which lies later than the mean at SS.
mend_hold::run [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) 0] $::env(MEND_HOLD_CELL) \
  $::env(TREADY_HOLD_MARGIN) 4 $::env(INPUT_HOLD_SETUP_MARGIN) [get_ports s_axis*_tvalid] 25.0 1
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# The repair and the placer's moves shift the always-on branch against the
# mean, and fine cells bring it back where it came out early.
clock_trunk::trim_awake clk [lindex $::env(CLOCK_AWAKE_CELLS) end]
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
