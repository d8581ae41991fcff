# CLOCK NETS
# Every gated branch gets a tree of its own, listed here, because the
# builder otherwise balances the branches with delay buffers ahead of the
# gates, which run in every idle cycle.
#
# The root net gets a tree from the builder with TILE_CLOCK_ROOT = tree.
# With hand it gets none, to save the root tree's idle power: one
# TILE_GATE_ROOT_CELL drives the gates beside the clock pin and one
# TILE_REGISTER_ROOT_CELL the enable registers, each at the centre of its
# loads, and cts_post.tcl brings the registers' branch to the mean arrival
# with small delay cells.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set clock_nets {}
if {$::env(TILE_CLOCK_ROOT) eq "tree"} {
  lappend clock_nets [$root_net getName]
} elseif {$::env(TILE_CLOCK_ROOT) eq "hand"} {
  set gate_pins {}
  set register_pins {}
  foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gate_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {![llength $gate_pins] || ![llength $register_pins]} {
    error "clock root: [llength $gate_pins] gate pins and [llength $register_pins] other pins on [$root_net getName]"
  }
  utl::report "Clock root by hand: [llength $gate_pins] gate pins, [llength $register_pins] other pins"

  proc pin_centre {pins} {
    set units [expr {double([[ord::get_db_block] getDefUnits])}]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $units}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $units}]]
  }
  insert_buffer -buffer_cell $::env(TILE_GATE_ROOT_CELL) -load_pins $gate_pins -location [pin_centre $gate_pins] \
    -buffer_name clk_gate_root -net_name clk_gate_root
  insert_buffer -buffer_cell $::env(TILE_REGISTER_ROOT_CELL) -load_pins $register_pins \
    -location [pin_centre $register_pins] -buffer_name clk_regs_root -net_name clk_regs_root
} else {
  error "TILE_CLOCK_ROOT is '$::env(TILE_CLOCK_ROOT)': tree or hand"
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The builder splits the names at spaces and finds them escaped as in the database.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::report "Clock nets with a tree of their own: [llength $clock_nets]"
