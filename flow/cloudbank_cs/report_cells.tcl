read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Kind of a standard cell, from its master
proc cell_kind {master} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  if {[string match TIE* $name]} {
    return tie
  }
  return logic
}

# COUNTS
# Macros are counted apart; the standard cells are grouped by the top-level
# instance that holds them, with the row and link index dropped.
set kinds {flop clock_gate buffer tie logic}
set total 0
set units {}
set macros {}
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  # clock-tree, hold and repair cells are named after nets, not units
  if {$unit eq $name || ![string match u_* $unit]} {
    set unit (top)
  }
  regsub {[0-9]+$} $unit {} unit
  dict incr units "$unit [cell_kind $master]"
  dict incr units "$unit all"
  regexp {_([A-Z]+)$} [$master getName] -> flavor
  dict incr flavors $flavor
  incr total
}

puts [format "%-24s %8s %8s %8s %8s %8s %8s" unit cells flops gates buffers ties logic]
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
  set line [format "%-24s %8d" $unit [dict get $units "$unit all"]]
  foreach kind $kinds {
    set count [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
    append line [format " %8d" $count]
  }
  puts $line
}
puts [format "%-24s %8d" "standard cells" $total]

foreach master [lsort [dict keys $macros]] {
  puts [format "macro %-18s %8d" $master [dict get $macros $master]]
}

# THRESHOLD VOLTAGES
foreach flavor [lsort [dict keys $flavors]] {
  set count [dict get $flavors $flavor]
  puts [format "flavor %-17s %8d %7.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
