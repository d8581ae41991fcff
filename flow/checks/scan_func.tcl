# SCAN INPUTS IN FUNC MODE
# The func SDC leaves the paths from the top's scan_in ports into the tiles'
# scan inputs untimed. This is the proof on the flat netlist: each such port
# reaches, through buffers and inverters only, nothing but SI pins of scan
# flops whose SE pin is driven from scan_en, again through buffers and
# inverters with an even number of inversions. With scan_en held at 0 in
# func mode those flops capture D, so no func path starts at the port.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# NETLISTS
foreach library [lsort [glob -nocomplain $::env(SCAN_FUNC_LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2\[12\]*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram7_64x21} {
  read_liberty $::env(SCAN_FUNC_LIB_DIR)/$macro.lib
}
read_verilog $::env(SCAN_FUNC_TOP_NETLIST)
read_verilog $::env(SCAN_FUNC_TILE_NETLIST)
link_design cloudbank_cs
if {[llength [get_cells -filter "ref_name == cs_tile" *]] != 8} {
  error "expected 8 cs_tile instances"
}

proc cell_name {pin} {
  return [[[$pin instance] cell] name]
}

proc is_repeater {pin} {
  return [regexp {^(BUF|INV|HB)} [cell_name $pin]]
}

proc other_pin {pin name} {
  return [sta::find_pin "[get_full_name [$pin instance]]/$name"]
}

# Leaf loads of the net that a driver pin drives
proc loads {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && $other ne $pin} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# The port that drives a pin through repeaters, and the inversions on the way
proc source_of {pin} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_driver])} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq ""} {
      return [list "" 0]
    }
    if {[$driver is_top_level_port]} {
      return [list [get_full_name $driver] $inversions]
    }
    if {![is_repeater $driver]} {
      return [list [get_full_name $driver] $inversions]
    }
    if {[string match INV* [cell_name $driver]]} {
      incr inversions
    }
    set pin [other_pin $driver A]
  }
  return [list "" 0]
}

# PORTS
set ports {}
foreach name $::env(SCAN_FUNC_PORTS) {
  set port [sta::find_pin $name]
  if {$port eq "NULL" || $port eq ""} {
    fail "no port $name"
    continue
  }
  lappend ports $port
}
if {![llength $ports]} {
  fail "no port to check"
}

set flops 0
foreach port $ports {
  set queue [list $port]
  set reached 0
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [loads $pin] {
      if {[is_repeater $load]} {
        lappend queue [other_pin $load Y]
      } elseif {[string match SDFH* [cell_name $load]] && [$load port_name] eq "SI"} {
        lassign [source_of [other_pin $load SE]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
          fail "[get_full_name $port] reaches [get_full_name $load], whose SE comes from $source with $inversions inversions"
        }
        incr reached
        incr flops
      } else {
        fail "[get_full_name $port] reaches [get_full_name $load] ([cell_name $load]), not a scan input"
      }
    }
  }
  if {!$reached} {
    fail "[get_full_name $port] reaches no scan flop"
  }
}

if {$failures} {
  puts "scan_func: FAIL, $failures failures"
  exit 1
}
puts "scan_func: PASS, [llength $ports] ports reach only the SI pins of $flops scan flops whose SE is scan_en"
exit 0
