# SRAM CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree, which clocked the
# SRAMs well before the spine's registers and cost hold buffers on every
# SRAM input. Their clock pins leave the clock net here and join the
# register tree after it is built, at the leaf nearest each pin.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::report "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# CLOCK TRUNK AND CLOCK NETS
# The trunk up the spine behind the root gate, the tile buffers, the roots
# of each part of the spine and the always-on roots are built by
# clock_trunk.tcl. The tree builder then gets each region root, each gate
# root, each always-on root, every gated branch below the root gate and hclk
# as clock nets of their own, and leaves the trunk alone. With the stock
# tree, the first routed run balanced the gated branches and the tiles' inner
# latency with 259 BUFx12f delay buffers, which put the spine's registers
# 860 ps behind the clock pin.
source $::env(TOP_CLOCK_TRUNK_TCL)
set clock_nets [clock_trunk::build]
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
set root_gate [clock_trunk::root_gate]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $root_gate} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_nets [$gated getName]
  }
}
# The builder splits the names at spaces and finds them escaped as in the database.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::report "Clock nets with a tree of their own: [llength $clock_nets]"
