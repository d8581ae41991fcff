source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# PARASITICS
# Placement estimates before global route, the router's guides after it,
# and the extracted SPEF of each corner on the final layout.
if {[env_var_equals REPORT_PROPAGATED 1]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set spef_files [env_var_or_empty REPORT_SPEF]
if {[llength $spef_files]} {
  foreach {spef_corner spef} $spef_files {
    read_spef -corner $spef_corner $spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner [lindex [env_var_or_empty CORNERS] 0]
set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
set fast [lindex [env_var_or_empty CORNERS] end]
set fast_args [expr {$fast eq "" ? {} : [list -corner $fast]}]

# SUMMARY
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
# Depth counts every cell between the launching register or port and the
# endpoint; logic depth leaves out buffers and inverters.
proc path_depth {path_end} {
  set cells {}
  set logic {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    if {$inst in $cells} continue
    lappend cells $inst
    set cell [get_property [get_cells $inst] ref_name]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      lappend logic $inst
    }
  }
  # the launching register is the first cell
  return [list [expr {[llength $cells] - 1}] [expr {max(0, [llength $logic] - 1)}]]
}

puts "\nslack_ps depth logic_depth startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack {*}$corner_args] {
  lassign [path_depth $path_end] depth logic
  puts [format "%8.1f %5d %5d %s -> %s" [get_property $path_end slack] $depth $logic \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts ""
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 {*}$corner_args
report_checks -path_delay min -group_path_count 3 -digits 1 {*}$fast_args
