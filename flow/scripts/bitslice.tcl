namespace eval bitslice {
  variable rows {}
  variable used
  variable count 0
}

# ROW OCCUPANCY
proc bitslice::load_rows {} {
  variable rows
  variable used
  set block [ord::get_db_block]
  set rows {}
  array unset used
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    set box [$row getBBox]
    lappend rows [list [lindex $origin 1] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set y [lindex $rows $index 0]
      if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
      lappend used($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free x for a cell of this width in one row, or "" if the row is full.
proc bitslice::free_x {index width target} {
  variable rows
  variable used
  lassign [lindex $rows $index] y x_low x_high site
  set taken [expr {[info exists used($index)] ? [lsort -integer -index 0 $used($index)] : {}}]
  set best ""
  set start $x_low
  foreach span [concat $taken [list [list $x_high $x_high]]] {
    lassign $span span_low span_high
    set gap_high [expr {$span_low - $width}]
    if {$gap_high >= $start} {
      set x [expr {min(max($target, $start), $gap_high)}]
      set x [expr {$x_low + (($x - $x_low) / $site) * $site}]
      if {$x < $start} {
        incr x $site
      }
      if {$x <= $gap_high && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set start [expr {max($start, $span_high)}]
  }
  return $best
}

# Places an instance, centred on (x, y) in DBU, on the nearest free legal site
# and fixes it (FIRM, the FIXED of DEF). The site stays on the instance as its
# slot, for the report after each stage.
proc bitslice::place {inst group x y} {
  variable rows
  variable used
  variable count
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x - $width / 2.0)}]
  set nearest 0
  set distance [expr {abs([lindex $rows 0 0] - $y)}]
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set offset [expr {abs([lindex $rows $index 0] - $y)}]
    if {$offset < $distance} {
      set nearest $index
      set distance $offset
    }
  }
  set best ""
  set best_cost 0
  for {set step 0} {$step < [llength $rows]} {incr step} {
    set reach 0
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      if {$index < 0 || $index >= [llength $rows]} continue
      set row_offset [expr {abs([lindex $rows $index 0] - $y)}]
      if {$best ne "" && $row_offset > $best_cost} continue
      set reach 1
      set free [free_x $index $width $x]
      if {$free eq ""} continue
      set cost [expr {abs($free - $x) + $row_offset}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $free]
        set best_cost $cost
      }
    }
    if {!$reach && $best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 910 "No free site for [$inst getName]"
  }
  lassign $best index free
  lassign [lindex $rows $index] row_y x_low x_high site orient
  $inst setOrient $orient
  $inst setLocation $free $row_y
  $inst setPlacementStatus FIRM
  lappend used($index) [list $free [expr {$free + $width}]]
  odb::dbIntProperty_create $inst bitslice_x $free
  odb::dbIntProperty_create $inst bitslice_y $row_y
  odb::dbStringProperty_create $inst bitslice_group $group
  incr count
}

# Spreads instances over a rectangle (DBU), in order, one column of cells per
# two cell widths, so that the logic between them has room.
proc bitslice::place_grid {insts group x_low y_low x_high y_high} {
  set total [llength $insts]
  if {!$total} return
  set width [[[lindex $insts 0] getMaster] getWidth]
  set columns [expr {max(1, min($total, int(($x_high - $x_low) / (2.0 * $width))))}]
  set lines [expr {int(ceil($total / double($columns)))}]
  set column_pitch [expr {($x_high - $x_low) / double($columns)}]
  set line_pitch [expr {($y_high - $y_low) / double($lines)}]
  set index 0
  foreach inst $insts {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    place $inst $group [expr {$x_low + ($column + 0.5) * $column_pitch}] [expr {$y_low + ($line + 0.5) * $line_pitch}]
    incr index
  }
}

# Registers that reach this one's D input through logic alone.
proc bitslice::sources {inst} {
  set found {}
  set seen [dict create]
  set pending [list [$inst findITerm D]]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      if {[[$cell getMaster] isSequential]} {
        lappend found $cell
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $found
}

# Centre (DBU) of the slots of those sources that belong to the given groups.
proc bitslice::centroid {inst groups} {
  set x 0.0
  set y 0.0
  set total 0
  foreach source [sources $inst] {
    set group [odb::dbStringProperty_find $source bitslice_group]
    if {$group eq "NULL" || [$group getValue] ni $groups} continue
    set master [$source getMaster]
    set x [expr {$x + [[odb::dbIntProperty_find $source bitslice_x] getValue] + [$master getWidth] / 2.0}]
    set y [expr {$y + [[odb::dbIntProperty_find $source bitslice_y] getValue] + [$master getHeight] / 2.0}]
    incr total
  }
  if {!$total} {
    return ""
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
}

# Offset of a scripted instance from its slot: dx and dy in um, and rows.
proc bitslice::offset {inst dbu row_height} {
  set dx [expr {abs([lindex [$inst getLocation] 0] - [[odb::dbIntProperty_find $inst bitslice_x] getValue]) / double($dbu)}]
  set dy_dbu [expr {abs([lindex [$inst getLocation] 1] - [[odb::dbIntProperty_find $inst bitslice_y] getValue])}]
  set rows [expr {int(ceil($dy_dbu / double($row_height)))}]
  return [list $dx [expr {$dy_dbu / double($dbu)}] $rows]
}

# REPORT
# Each scripted register against its slot, in rows and um; the limit is two
# rows and 1 um. Returns the number of registers beyond it.
proc bitslice::report {stage file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set expected [odb::dbIntProperty_find $block bitslice_count]
  set out [open $file w]
  puts $out "# stage $stage: register group dx_um dy_um rows"
  set total 0
  set beyond 0
  set worst_um 0.0
  set worst_rows 0
  foreach inst [$block getInsts] {
    set group [odb::dbStringProperty_find $inst bitslice_group]
    if {$group eq "NULL"} continue
    lassign [offset $inst $dbu $row_height] dx dy rows
    puts $out [format "%s %s %.3f %.3f %d" [$inst getName] [$group getValue] $dx $dy $rows]
    incr total
    set worst_um [expr {max($worst_um, $dx)}]
    set worst_rows [expr {max($worst_rows, $rows)}]
    if {$dx > 1.0 || $rows > 2} {
      incr beyond
    }
  }
  close $out
  if {$expected ne "NULL" && [$expected getValue] != $total} {
    incr beyond [expr {abs([$expected getValue] - $total)}]
    utl::warn FLW 911 "Bit-slice report: [$expected getValue] registers were placed by script, $total are left"
  }
  utl::report [format "Bit-slice report after %s: %d registers, worst %.3f um and %d rows from slot, %d beyond 1 um or 2 rows" \
    $stage $total $worst_um $worst_rows $beyond]
  return $beyond
}

# GROUP SUMMARY
# One line for each group: slots, instances on their slot, largest offsets
# and verdict. Every group named in groups must have slots; a group found
# beyond them is listed as well. Appended to the report as comment lines.
# Returns the lines, header first.
proc bitslice::summary {groups file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stats [dict create]
  foreach group $groups {
    dict set stats $group {0 0 0 0.0 0.0 0}
  }
  foreach inst [$block getInsts] {
    set group [odb::dbStringProperty_find $inst bitslice_group]
    if {$group eq "NULL"} continue
    set group [$group getValue]
    if {![dict exists $stats $group]} {
      dict set stats $group {0 0 0 0.0 0.0 0}
    }
    lassign [dict get $stats $group] slots on_slot worst_rows worst_dx worst_dy beyond
    lassign [offset $inst $dbu $row_height] dx dy rows
    incr slots
    if {$dx == 0 && $dy == 0} {
      incr on_slot
    }
    if {$dx > 1.0 || $rows > 2} {
      incr beyond
    }
    dict set stats $group [list $slots $on_slot [expr {max($worst_rows, $rows)}] \
      [expr {max($worst_dx, $dx)}] [expr {max($worst_dy, $dy)}] $beyond]
  }
  set lines [list [format "%-10s %6s %8s %8s %9s %9s  %s" group slots on_slot rows_max dx_um_max dy_um_max verdict]]
  dict for {group values} $stats {
    lassign $values slots on_slot worst_rows worst_dx worst_dy beyond
    if {!$slots} {
      set verdict "FAIL, no slots found"
    } elseif {$beyond} {
      set verdict "FAIL, $beyond beyond two rows or 1 um"
    } else {
      set verdict PASS
    }
    lappend lines [format "%-10s %6d %8d %8d %9.3f %9.3f  %s" $group $slots $on_slot $worst_rows $worst_dx $worst_dy $verdict]
  }
  set out [open $file a]
  puts $out "# summary by group, limit two rows and 1 um"
  foreach line $lines {
    puts $out "# $line"
  }
  close $out
  return $lines
}
