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
