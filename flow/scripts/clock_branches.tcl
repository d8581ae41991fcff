# CLOCK BRANCHES
# The latency of every branch of the clock tree at one corner, in a session
# of its own (with several corners loaded, a generated clock's latency mixes
# them). A branch is the part of the tree below one clock gate, or below the
# clock port where no gate stands between. Macro clock pins (hardened tiles
# and SRAMs) are listed one by one; at the top, each tile's row also gets the
# arrival at its port registers (pin arrival plus the tile's own insertion
# from its view) and at the top's registers that talk to it.
#
# Environment: REPORT_DB, REPORT_SDC, CLOCK_CORNER (a name for the report),
# CLOCK_LIB_FILES (the corner's Liberty files), CLOCK_SPEF (optional),
# CLOCK_TILE_LIB (optional: the tile's view at this corner), REPORT_CLOCK.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib_file $::env(CLOCK_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(REPORT_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted SPEF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
source $::env(CLOCK_BRANCH_PROCS)

set clock [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "clk"}]
set corner $::env(CLOCK_CORNER)
puts "Clock branches of $clock at $corner, [file tail $::env(REPORT_DB)], $parasitics"

# REGISTER BRANCHES
set branches [clock_branches::register_branches $clock]
puts [format "\n%-44s %6s %8s %8s %8s %8s" branch sinks mean_ps min_ps max_ps gate_ps]
set all {}
dict for {branch times} $branches {
  lappend all {*}$times
  set gate [clock_branches::gate_arrival $branch $clock]
  puts [format "%-44s %6d %8.1f %8.1f %8.1f %8s" $branch [llength $times] \
    [clock_branches::mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$gate eq "" ? "--" : [format %.1f $gate]}]]
}
if {![llength $all]} {
  error "clock_branches: no register of $clock has a propagated arrival"
}
set mean_all [clock_branches::mean $all]
puts [format "%-44s %6d %8.1f %8.1f %8.1f" "all registers" [llength $all] \
  $mean_all [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

# PORT REGISTERS
# Registers on a path from or to a data port, against the mean over all
# registers, as the port budgets count.
set port_times [clock_branches::port_register_times $clock]
if {[llength $port_times]} {
  set worst 0
  foreach time $port_times {
    set worst [expr {max($worst, abs($time - $mean_all))}]
  }
  puts [format "\nport registers: %d, arrival %.1f to %.1f ps, furthest %.1f ps from the mean %.1f ps" \
    [llength $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $worst $mean_all]
}

# MACRO CLOCK PINS
set macros [clock_branches::macro_pins $clock]
if {[dict size $macros]} {
  set insertion {}
  if {[info exists ::env(CLOCK_TILE_LIB)] && $::env(CLOCK_TILE_LIB) ne ""} {
    set insertion [clock_branches::view_insertion $::env(CLOCK_TILE_LIB)]
  }
  puts [format "\n%-28s %-14s %8s %18s %24s" macro master pin_ps port_regs_ps talking_regs_ps]
  dict for {name entry} $macros {
    lassign $entry master time
    set regs --
    set talking --
    if {$master eq "cs_tile" && [llength $insertion]} {
      lassign $insertion low high
      set regs [format "%.1f..%.1f" [expr {$time + $low}] [expr {$time + $high}]]
      set times [clock_branches::talking_register_times $name $clock]
      if {[llength $times]} {
        set talking [format "%.1f (%.1f..%.1f, %d)" [clock_branches::mean $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
      }
    }
    puts [format "%-28s %-14s %8.1f %18s %24s" $name $master $time $regs $talking]
  }
}
