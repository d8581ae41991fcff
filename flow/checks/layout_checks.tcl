set check $::env(LAYOUT_CHECK)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Fill, decap and tap cells have no signal pin; they are no logic of the level.
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Standard cells of a block by threshold voltage, fill, decap and taps left out
proc count_flavors {block} {
  set counts {L 0 R 0 SL 0 other 0 total 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] || ![dict exists $counts $flavor]} {
      set flavor other
    }
    dict incr counts $flavor
    dict incr counts total
  }
  return $counts
}

proc open_block {file} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDefUnits])}]
}

# UTILIZATION
# Standard cells, taps included, over the core area left free by macros
if {$check eq "utilization"} {
  set limits [dict create cs_tile $::env(UTILIZATION_MAX_TILE) cloudbank_cs $::env(UTILIZATION_MAX_TOP)]
  foreach file $::env(LAYOUT_DBS) {
    set block [open_block $file]
    set name [$block getName]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set macro_area 0.0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
      } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set free_area [expr {$core_area - $macro_area}]
    if {$free_area <= 0} {
      fail "$name: macros cover the whole core"
      continue
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
    set start [odb::dbDoubleProperty_find $block start_utilization]
    set start_text [expr {$start eq "NULL" ? "" : [format ", floorplan start %.1f%%" [$start getValue]]}]
    if {![dict exists $limits $name]} {
      fail "$name is neither cs_tile nor cloudbank_cs"
      continue
    }
    set limit [dict get $limits $name]
    puts [format "%s: utilization %.2f%% (cells %.1f um2, taps %.1f um2, core %.1f um2, macros %.1f um2)%s, at most %s%%" \
      $name $utilization $cell_area $tap_area $core_area $macro_area $start_text $limit]
    if {$utilization > $limit} {
      fail [format "%s utilization %.2f%% is over %s%%" $name $utilization $limit]
    }
  }
}

# SLVT SHARE
# At most the specification's 25% of the standard cells at each level. The
# top's own share leaves the tiles out; the share over the whole chip counts
# every tile instance with the tile database's cells.
if {$check eq "slvt"} {
  set limit $::env(SLVT_MAX_PCT)
  set tile_block [open_block $::env(LAYOUT_TILE_DB)]
  set top_block [open_block $::env(LAYOUT_TOP_DB)]
  set tile_counts [count_flavors $tile_block]
  set top_counts [count_flavors $top_block]
  set tiles 0
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "cs_tile"} {
      incr tiles
    }
  }
  if {!$tiles} {
    fail "the top holds no cs_tile instance"
  }
  foreach {label counts} [list cs_tile $tile_counts "cloudbank_cs, tiles apart" $top_counts] {
    set total [dict get $counts total]
    if {!$total} {
      fail "$label has no standard cells"
      continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "%s: SLVT %d of %d cells, %.2f%% (LVT %d, RVT %d, other %d), at most %s%%" $label \
      [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts R] [dict get $counts other] $limit]
    if {$share > $limit} {
      fail [format "%s SLVT share %.2f%% is over %s%%" $label $share $limit]
    }
  }
  set chip_slvt [expr {[dict get $top_counts SL] + $tiles * [dict get $tile_counts SL]}]
  set chip_total [expr {[dict get $top_counts total] + $tiles * [dict get $tile_counts total]}]
  puts [format "cloudbank_cs with its %d tiles: SLVT %d of %d cells, %.2f%%" $tiles $chip_slvt $chip_total \
    [expr {100.0 * $chip_slvt / max($chip_total, 1)}]]
  if {[dict get $tile_counts other] || [dict get $top_counts other]} {
    fail "cells of no known threshold voltage: [dict get $tile_counts other] in the tile, [dict get $top_counts other] in the top"
  }
}

# CHANNELS
# The tiles stand in two columns, and a channel lies between two tiles of a
# column with no other macro between them. The tiles of one row face each
# other across the spine, which is no channel. The distance from each tile to
# its nearest spine SRAM is reported but has no limit of its own.
if {$check eq "channels"} {
  set limit $::env(CHANNEL_MAX_UM)
  set block [open_block $::env(LAYOUT_TOP_DB)]
  set tiles {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "cs_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] cs_tile instances, not 8"
  }
  set channels 0
  foreach first $tiles {
    foreach second $tiles {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        fail "[$first getName] overlaps [$second getName]"
        continue
      }
      if {$overlap_x <= 0} continue
      set gap_x0 [expr {max([$a xMin], [$b xMin])}]
      set gap_x1 [expr {min([$a xMax], [$b xMax])}]
      set gap_y0 [expr {min([$a yMax], [$b yMax])}]
      set gap_y1 [expr {max([$a yMin], [$b yMin])}]
      set blocked ""
      foreach macro $macros {
        if {$macro eq $first || $macro eq $second} continue
        set box [$macro getBBox]
        if {[$box xMin] < $gap_x1 && [$box xMax] > $gap_x0 && [$box yMin] < $gap_y1 && [$box yMax] > $gap_y0} {
          set blocked [$macro getName]
          break
        }
      }
      if {$blocked ne ""} continue
      set width [um $block [expr {$gap_y1 - $gap_y0}]]
      incr channels
      set verdict [expr {$width <= $limit ? "PASS" : "FAIL"}]
      puts [format "%s channel %s to %s: %.3f um, at most %s um" $verdict [$first getName] [$second getName] $width $limit]
      if {$width > $limit} {
        fail [format "%.3f um between %s and %s" $width [$first getName] [$second getName]]
      }
    }
  }
  if {$channels != [llength $tiles] - 2} {
    fail "$channels channels between tiles, expected [expr {[llength $tiles] - 2}] for two columns"
  }
  foreach tile $tiles {
    set box [$tile getBBox]
    set nearest ""
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "cs_tile"} continue
      set other [$macro getBBox]
      set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
      set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
      set distance [um $block [expr {hypot($dx, $dy)}]]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$macro getName]]
      }
    }
    if {$nearest ne ""} {
      puts [format "info %s to the nearest spine SRAM %s: %.3f um" [$tile getName] [lindex $nearest 1] [lindex $nearest 0]]
    }
  }
}

# BIT SLICES
# Every register that the placement script put on a slot, against its slot on
# the final database: at most two rows and 1 um away. The root clock gates are
# placed by the same script, so their slot is the site it gave them beside the
# clock pin. A summary by group follows the register list, and a group with
# no slots fails.
if {$check eq "bitslice"} {
  source flow/scripts/bitslice.tcl
  read_db $::env(LAYOUT_TILE_DB)
  set block [ord::get_db_block]
  set expected [odb::dbIntProperty_find $block bitslice_count]
  if {$expected eq "NULL"} {
    fail "the database records no bit-slice count: it was not written by the flow's placement, or lost its properties"
  }
  set slotted 0
  foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst bitslice_group] ne "NULL"} {
      incr slotted
    }
  }
  if {!$slotted} {
    fail "no instance carries a bit-slice slot"
  }
  if {![llength [$block getRows]]} {
    fail "the database has no placement rows, so no offset can be measured"
  } else {
    set beyond [bitslice::report final $::env(BITSLICE_REPORT)]
    puts "bit-slice registers: $slotted of [expr {$expected eq "NULL" ? "?" : [$expected getValue]}] placed by script, $beyond beyond two rows or 1 um, list in $::env(BITSLICE_REPORT)"
    if {$beyond} {
      fail "$beyond scripted registers lie beyond two rows or 1 um of their slots"
    }

    # Groups of flow/cs_tile/bitslice.tcl
    set groups {array cand ghost distance tree subtract clock_gate}
    set lines [bitslice::summary $groups $::env(BITSLICE_REPORT)]
    puts [join $lines \n]
    foreach line [lrange $lines 1 end] {
      if {![regexp {  PASS$} $line]} {
        fail "group [lindex $line 0]: [regsub {^.*  FAIL, } $line {}]"
      }
    }
  }

  # Clock gates from the clock pin
  set clock_term [$block findBTerm clk]
  set gate_distances {}
  if {$clock_term ne "NULL" && [llength [$clock_term getBPins]]} {
    set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
    foreach inst [$block getInsts] {
      set group [odb::dbStringProperty_find $inst bitslice_group]
      if {$group eq "NULL" || [$group getValue] ne "clock_gate"} continue
      set box [$inst getBBox]
      lappend gate_distances [um $block [expr {hypot(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0, \
        ([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)}]]
    }
  }
  if {[llength $gate_distances]} {
    puts [format "info clock gates: %d, centres %.3f to %.3f um from the clk pin" [llength $gate_distances] \
      [tcl::mathfunc::min {*}$gate_distances] [tcl::mathfunc::max {*}$gate_distances]]
  }
}

# VERDICT
if {$check ni {utilization slvt channels bitslice}} {
  fail "unknown check '$check'"
}
if {$failures} {
  puts "$check: FAIL, $failures failures"
  exit 1
}
puts "$check: PASS"
