source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_DB)] [file tail $::env(REPORT_SDC)]

# PARASITICS
# Placement estimates before global route, the router's guides after it,
# and the final report's SPEF on the routed top.
if {[env_var_equals REPORT_PROPAGATED 1]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set spef_files [env_var_or_empty REPORT_SPEF]
if {[llength $spef_files]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_files
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SUMMARY
# Worst and total negative slack of every endpoint, at each corner
proc endpoint_slacks {corner delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

foreach corner $::env(CORNERS) {
  lassign [endpoint_slacks $corner max] setup_worst setup_total
  lassign [endpoint_slacks $corner min] hold_worst hold_total
  puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $corner $setup_worst $setup_total $hold_worst $hold_total]
}

# Kind of a path end: a port, a pin of a tile or an SRAM, or a flop
proc end_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "cs_tile"} {
    return tile
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  return flop
}

# Port or pin of a given name
proc path_point {name} {
  set port [get_ports -quiet $name]
  return [expr {$port ne "" ? $port : [get_pins $name]}]
}

# WORST ENDPOINTS AT THE SLOW CORNER
# Grouped by the kinds of their start and end points, with the worst path of
# each group reported in full. Path objects do not outlive the next report,
# so each group keeps the names of its worst path's ends.
set groups {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[end_kind $start] to [end_kind $end]"
  set ends [list [get_full_name $start] [get_full_name $end]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 $ends]
  }
  lassign [dict get $groups $key] worst count worst_ends
  if {$slack < $worst} {
    set worst $slack
    set worst_ends $ends
  }
  dict set groups $key [list $worst [expr {$count + 1}] $worst_ends]
}
puts [format "%-20s %10s %10s" "start to end" "worst ps" endpoints]
dict for {key value} $groups {
  puts [format "%-20s %10.1f %10d" $key [lindex $value 0] [lindex $value 1]]
}
dict for {key value} $groups {
  lassign [lindex $value 2] start end
  puts "\n### worst $key"
  report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -from [path_point $start] -to [path_point $end]
}

# HOLD AT THE FAST CORNER
puts "\n### worst hold at FF"
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {slew cap} -digits 1

# ALWAYS-ON BRANCH AND CROSSINGS
# The registers clocked ahead of the root gate, their arrival against the
# mean of every register at each corner, and the paths between them and the
# registers behind the gate, setup at the slow corner and hold at the fast.
set block [ord::get_db_block]
if {[$block findNet clk_awake_registers] ne "NULL"} {
  source $::env(TOP_CLOCK_TRUNK_TCL)
  # the mean arrival as the SDC counts it; a stage's written SDC does not load it
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set awake {}
  foreach root {clk_awake_registers clk_awake_gates} {
    set iterms [clock_trunk::registers_below [$block findNet $root]]
    set offsets [clock_trunk::awake_offsets clk $iterms]
    puts [format "\n%s: %d registers, %s %+.1f ps and %s %+.1f ps from the mean" $root [llength $iterms] \
      $slow [dict get $offsets $slow] $fast [dict get $offsets $fast]]
    lappend awake {*}[lmap iterm $iterms {[$iterm getInst] getName}]
  }
  set gated [lmap iterm [clock_trunk::registers_below [[[clock_trunk::root_gate] findITerm GCLK] getNet]] {
    [$iterm getInst] getName
  }]
  set awake_cells [lmap name $awake {sta::find_instance $name}]
  set gated_cells [lmap name $gated {sta::find_instance $name}]
  puts [format "\n%-22s %9s %12s %12s" crossing endpoints "setup $slow" "hold $fast"]
  set worst_paths {}
  foreach {name from to} [list "always-on to gated" $awake_cells $gated_cells "gated to always-on" $gated_cells $awake_cells] {
    set line [format "%-22s" $name]
    set count 0
    foreach {side corner} [list max $slow min $fast] {
      set worst ""
      set ends {}
      foreach path [find_timing_paths -path_delay $side -from $from -to $to -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        incr count
      }
      if {$side eq "max"} {
        append line [format " %9d" $count]
      }
      if {$worst eq ""} {
        append line [format " %12s" --]
      } else {
        append line [format " %12.1f" $worst]
      }
      if {[llength $ends]} {
        lappend worst_paths $name $side $corner $ends
      }
    }
    puts $line
  }
  foreach {name side corner ends} $worst_paths {
    lassign $ends start end
    puts "\n### worst $name, [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded -fields {slew cap} -digits 1 \
      -from [path_point $start] -to [path_point $end]
  }

  # SRAM CLOCK PINS
  puts [format "\n%-24s %-20s %10s" "SRAM clock pin" driver "slew, ps"]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    set pin [sta::find_pin "[$inst getName]/clk"]
    puts [format "%-24s %-20s %10.1f" [$inst getName] [[[[$iterm getNet] getFirstOutput] getInst] getName] \
      [get_property $pin slew_max]]
  }
}
