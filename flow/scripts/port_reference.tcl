# PORT BUDGETS BY CORNER
# The SDC counts the port budgets from a reference register (at_mean_arrival,
# from the sign-off command's sdc.tcl): the register whose clock arrival is
# nearest the mean over all registers. Sign-off times one corner in each
# session and so picks that register for each corner on its own; a session
# that loads the slow and the fast corner together picks one register for
# both, the one nearest the mean at both, and would then miss hold misses
# that sign-off finds at FF.
#
# Sourced before the SDC is read, this makes every -max port delay with a
# reference pin count from the register that a session of the slow corner
# alone would pick, and every -min port delay from the fast corner's: the
# setup checks at the slow corner and the hold checks at the fast corner
# then count from sign-off's reference registers. A port delay with a
# reference pin that names neither side is set as a -max and a -min delay.

namespace eval port_reference {
  variable slow [lindex $::env(CORNERS) 0]
  variable fast [lindex $::env(CORNERS) end]
  variable chosen [dict create]

  # the register clock pin nearest the clock's mean arrival at one corner,
  # ranked as at_mean_arrival ranks them in a session of that corner alone
  proc pin_for {clock corner} {
    variable chosen
    if {[dict exists $chosen $clock $corner]} {
      return [dict get $chosen $clock $corner]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
      error "port_reference: no mean arrival of $name at corner $corner (corners: [dict keys $means])"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set off [expr {abs([dict get $rising $name $corner] - $mean)}]
      lappend ranked [list $off [sta::get_full_name $pin] $pin [dict get $rising $name $corner]]
    }
    if {![llength $ranked]} {
      error "port_reference: no register of $name is clocked upright at $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin arrival
    utl::report [format "Port budgets of %s at %s count from %s (%.1f ps; mean %.1f ps)" \
      $name $corner $label [expr {$arrival * 1e12}] [expr {$mean * 1e12}]]
    dict set chosen $clock $corner $pin
    return $pin
  }

  # the calls of set_input_delay or set_output_delay to make for one call
  # of the SDC: the bound with the reference pin of the corner that it is
  # checked at; a bound on both sides becomes a -max and a -min call
  proc by_corner {cmd_args} {
    variable slow
    variable fast
    set at [lsearch -exact $cmd_args -reference_pin]
    if {$at < 0} {
      return [list $cmd_args]
    }
    set clock_at [lsearch -exact $cmd_args -clock]
    if {$clock_at < 0} {
      error "port_reference: a port delay with a reference pin and no clock: $cmd_args"
    }
    set clock [sta::get_name [sta::get_clock_error clock [lindex $cmd_args [expr {$clock_at + 1}]]]]
    set max [expr {[lsearch -exact $cmd_args -max] >= 0}]
    set min [expr {[lsearch -exact $cmd_args -min] >= 0}]
    if {$max && $min} {
      error "port_reference: a port delay names both -max and -min: $cmd_args"
    }
    set calls {}
    if {!$min} {
      set call $cmd_args
      lset call [expr {$at + 1}] [pin_for $clock $slow]
      if {!$max} {
        set call [linsert $call 0 -max]
      }
      lappend calls $call
    }
    if {!$max} {
      set call $cmd_args
      lset call [expr {$at + 1}] [pin_for $clock $fast]
      if {!$min} {
        set call [linsert $call 0 -min]
      }
      lappend calls $call
    }
    return $calls
  }
}

if {[info commands ::sta::set_port_delay_one_reference] eq ""} {
  rename ::sta::set_port_delay ::sta::set_port_delay_one_reference
  proc ::sta::set_port_delay {cmd sta_cmd cmd_args port_dirs} {
    foreach call [::port_reference::by_corner $cmd_args] {
      ::sta::set_port_delay_one_reference $cmd $sta_cmd $call $port_dirs
    }
  }
}
