set level $::env(POWER_LEVEL)
set limit $::env(POWER_LIMIT)
set failures {}

# LIBRARIES
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {$level eq "top"} {
  foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(POWER_TILE_VIEW)
}

# DESIGN
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# CLOCKS
# Before the tree is built one clock net reaches every register, and its
# estimated wire would set the slew, and so the internal power, of them all.
# Such a database keeps ideal clocks.
set clock_loads [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction==input"]]
if {$clock_loads < 100} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, no clock tree ($clock_loads loads on clk)"
}

# PARASITICS
# Without a SPEF (a placed database) wires are estimated from placement.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "power: $level, database $::env(POWER_ODB), parasitics $parasitics, clocks $clocks"

# BENCH FIGURES
set figures [dict create]
set log [open $::env(POWER_BENCH_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $log
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns mean_tile_occupancy_cycles} {
  if {![dict exists $figures $name]} {
    puts "power: the workload log gives no $name"
    exit 1
  }
  puts "FIGURE $name [dict get $figures $name]"
}
foreach window {load idle} {
  if {[dict get $figures ${window}_end_ns] <= [dict get $figures ${window}_start_ns]} {
    puts "power: FAIL the $window window is empty"
    exit 1
  }
}

# STANDARD CELLS
# Macros (SRAMs, and the tiles at the top) are left out: the tile figure
# covers the tiles, and the SRAMs have a fixed budget of their own.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set cells {}
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $cell
  } else {
    lappend cells $cell
  }
}
set pins [get_pins -of_objects $cells]
set register_outputs [all_registers -edge_triggered -output_pins]
set register_clocks [all_registers -edge_triggered -clock_pins]
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set scene [sta::cmd_scene]
puts "power: [llength $cells] standard cells, [llength $macros] macros, [llength $register_outputs] register outputs"

# mean transitions per core clock cycle
proc mean_toggle_rate {pins period} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [get_property $pin activity] 0] * $period}]
  }
  return [expr {[llength $pins] > 0 ? $sum / [llength $pins] : 0.0}]
}

# The workload ran on the final netlists (the chosen tile from its own
# netlist, the other tiles from RTL, which is the same at their pins), so the
# window's VCD gives every cell pin its zero-delay activity. Gated clocks are
# counted and glitches are not, as in the sign-off power check.
proc window_power {window vcd} {
  global level cells pins register_outputs register_clocks period scene

  read_vcd -scope $::env(POWER_SCOPE) $vcd

  set annotated 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
  set share [expr {100.0 * $annotated / max(1, [llength $pins])}]
  puts "FIGURE annotated_pins_${window}_${level} $annotated"
  puts "FIGURE annotated_pct_${window}_${level} [format %.1f $share]"
  if {$share < 95.0} {
    puts "power: FAIL $window: only [format %.1f $share]% of [llength $pins] standard-cell pins annotated from $vcd"
    exit 1
  }

  set power 0.0
  foreach cell $cells {
    set power [expr {$power + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set milliwatts [expr {$power * 1e3}]
  puts "FIGURE ${window}_power_${level}_mw [format %.3f $milliwatts]"
  puts "FIGURE register_toggle_rate_${window}_${level} [format %.4f [mean_toggle_rate $register_outputs $period]]"
  puts "FIGURE register_clock_rate_${window}_${level} [format %.4f [expr {[mean_toggle_rate $register_clocks $period] / 2.0}]]"
  report_power
  return $milliwatts
}

# LOAD AND IDLE
set load [window_power load $::env(POWER_LOAD_VCD)]
set idle [window_power idle $::env(POWER_IDLE_VCD)]

# OCCUPANCY
# The tile is busy while evt_idle is low, so its mean occupancy in the load
# window is the low time over the number of events it started.
if {$level eq "tile"} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_LOAD_VCD)
  set activity [get_property [get_ports evt_idle] activity]
  set window_ns [expr {[dict get $figures load_end_ns] - [dict get $figures load_start_ns]}]
  set events [expr {[lindex $activity 0] * $window_ns * 1e-9 / 2.0}]
  if {$events < 1.0} {
    lappend failures "the tile started no event in the load window"
  } else {
    set busy_cycles [expr {(1.0 - [lindex $activity 1]) * $window_ns * 1e-9 / $period}]
    puts "FIGURE tile_events_load [format %.1f $events]"
    puts "FIGURE tile_occupancy_load_cycles [format %.1f [expr {$busy_cycles / $events}]]"
  }
}

# RATIO
if {$load <= 0.0} {
  puts "power: no load power"
  exit 1
}
set ratio [expr {$idle / $load}]
puts "FIGURE idle_ratio_${level} [format %.4f $ratio]"
if {$ratio > $limit} {
  lappend failures "idle power is [format %.1f [expr {100.0 * $ratio}]]% of full load, above [format %.0f [expr {100.0 * $limit}]]%"
}

foreach failure $failures {
  puts "power: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "power: PASS, idle at [format %.1f [expr {100.0 * $ratio}]]% of full load"
