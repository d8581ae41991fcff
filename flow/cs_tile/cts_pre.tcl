# CLOCK NETS
# The root net and every gated branch get a tree of their own. Without the
# list, the builder balanced the branches against each other with chains of
# BUFx12f delay buffers ahead of the gates, 41 in the first routed run, which
# run in every idle cycle and took 0.57 of the tile's 0.63 mW idle power.
set block [ord::get_db_block]
set clock_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The builder splits the names at spaces and finds them escaped as in the database.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::report "Clock nets with a tree of their own: [llength $clock_nets]"
