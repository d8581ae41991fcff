read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# STREAM INPUTS
# Each data and TLAST input must run port, port buffer, AND with TVALID, with
# no other cell ahead of the AND and both nets dont_touch; behind the AND only
# buffers and delay cells may stand before the beat register.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set checked 0
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^s_axis([0-9]+)_(tdata\[[0-9]+\]|tlast)$} $name -> link]} continue
  incr checked
  set net [$bterm getNet]
  set port_loads [loads $net]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    fail "$name: [llength $port_loads] loads on the port's net, not one port buffer"
    continue
  }
  set buffer [[lindex $port_loads 0] getInst]
  set inner [[$buffer findITerm Y] getNet]
  set gate_loads [loads $inner]
  set gate [expr {[llength $gate_loads] == 1 ? [[lindex $gate_loads 0] getInst] : ""}]
  if {$gate eq "" || ![regexp {^u_rx[0-9]+/g_input.*u_and/u_cell$} [$gate getName]]} {
    fail "$name: the port buffer [$buffer getName] drives [join [lmap iterm $gate_loads {[$iterm getInst] getName}] {, }], not its AND alone"
    continue
  }
  foreach ahead [list $net $inner] {
    if {![$ahead isDoNotTouch]} {
      fail "$name: [$ahead getName] ahead of the AND is not dont_touch"
    }
  }

  # behind the AND
  set chain 0
  set out [[$gate findITerm Y] getNet]
  while {1} {
    set behind [loads $out]
    if {[llength $behind] != 1} {
      fail "$name: [$out getName] behind [$gate getName] has [llength $behind] loads"
      break
    }
    set inst [[lindex $behind 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      incr chain
      set out [[$inst findITerm Y] getNet]
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      fail "$name: [$gate getName] reaches [$inst getName] ($master), not a register"
    }
    break
  }
  dict lappend chains $link $chain
}

if {$checked != 4 * 65} {
  fail "$checked stream data and TLAST inputs found, not 260"
}
foreach link [lsort -integer [dict keys $chains]] {
  set counts [dict get $chains $link]
  puts [format "link %d: %d inputs, %d cells behind the ANDs (%d to %d an input)" $link [llength $counts] \
    [tcl::mathop::+ {*}$counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
if {$failures} {
  puts "Input check: $failures failures"
  exit 1
}
puts "Input check: passed, $checked inputs"
