source flow/cloudbank_cs/geometry.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    puts [format "FAIL %-28s %s" $item $detail]
    incr failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# TILE COLUMNS
# Two columns of tiles flank the spine; the west column is mirrored so that
# every tile's ports face the spine.
set tiles [instances_of cs_tile]
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set columns {west {} east {}}
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  set side [expr {($x0 + $x1) / 2.0 < $die_middle ? "west" : "east"}]
  dict lappend columns $side [list $y0 $y1 $x0 $x1 $tile]
  set expected [expr {$side eq "west" ? "MY" : "R0"}]
  verdict [expr {[$tile getOrient] eq $expected}] "orientation [$tile getName]" \
    "$side column, [$tile getOrient], expected $expected"
}
set west [lsort -real -index 0 [dict get $columns west]]
set east [lsort -real -index 0 [dict get $columns east]]
verdict [expr {[llength $west] == [llength $east] && [llength $west] > 0}] "tile columns" \
  "[llength $west] west, [llength $east] east"

# CHANNELS
# Between tiles of a column, and between each tile and the rows of the spine
# logic that faces its ports, at most 12 um.
set channel_max 12.0
foreach side {west east} {
  set column [lsort -real -index 0 [dict get $columns $side]]
  for {set k 1} {$k < [llength $column]} {incr k} {
    set gap [expr {[lindex $column $k 0] - [lindex $column [expr {$k - 1}] 1]}]
    verdict [expr {$gap >= 0 && $gap <= $channel_max}] "channel $side $k" [format "%.2f um between tiles" $gap]
  }
}
foreach entry [concat $west $east] {
  lassign $entry y0 y1 x0 x1 tile
  set inner [expr {[$tile getOrient] eq "MY" ? $x1 : $x0}]
  set nearest ""
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$ry1 <= $y0 || $ry0 >= $y1} continue
    if {[$tile getOrient] eq "MY" && $rx0 >= $inner} {
      set gap [expr {$rx0 - $inner}]
    } elseif {[$tile getOrient] ne "MY" && $rx1 <= $inner} {
      set gap [expr {$inner - $rx1}]
    } else {
      continue
    }
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  verdict [expr {$nearest ne "" && $nearest <= $channel_max}] "spine channel [$tile getName]" \
    [expr {$nearest eq "" ? "no spine rows" : [format "%.2f um to the spine rows" $nearest]}]
}

# PORT LOGIC
# Every data port of a tile is driven or captured by spine logic within the
# channel: the nearest cell on each net lies at most 12 um from the tile.
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  set inner [expr {[$tile getOrient] eq "MY" ? $x1 : $x0}]
  set worst 0.0
  set worst_pin ""
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(cand_|ghost_|nom_|evt_|cfg_|res_)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set nearest ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $tile} continue
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      set distance [expr {[$tile getOrient] eq "MY" ? $cx0 - $inner : $inner - $cx1}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_pin $pin
    }
  }
  verdict [expr {$worst <= $channel_max}] "port logic [$tile getName]" \
    [format "farthest first cell %.2f um from the tile (%s)" $worst $worst_pin]
}

# SRAMS
# Each SRAM lies in the spine between the tiles of its row, and each buffer
# turns its pin edge to the row controller in the middle of the spine.
set spine_west [tcl::mathfunc::max {*}[lmap entry $west {lindex $entry 3}]]
set spine_east [tcl::mathfunc::min {*}[lmap entry $east {lindex $entry 2}]]
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]
set row_spans {}
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  dict set row_spans [expr {[unit_index $tile u_tile] / 2}] [list $y0 $y1]
}
foreach {master prefix} {fakeram_256x64 u_ibuf fakeram_256x64 u_obuf fakeram7_64x21 u_grid} {
  foreach inst [instances_of $master] {
    if {![regexp "${prefix}(\[0-9\]+)" [$inst getName] -> row]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $row_spans $row] row_y0 row_y1
    set inside [expr {$x0 >= $spine_west && $x1 <= $spine_east && $y0 >= $row_y0 && $y1 <= $row_y1}]
    verdict $inside "spine row [$inst getName]" \
      [format "(%.2f %.2f) to (%.2f %.2f), row %d from %.2f to %.2f um" $x0 $y0 $x1 $y1 $row $row_y0 $row_y1]
    if {$master ne "fakeram_256x64"} continue
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set sum [expr {$sum + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      incr count
    }
    set pin_x [expr {$sum / max($count, 1)}]
    set far_x [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? $x1 : $x0}]
    verdict [expr {abs($pin_x - $spine_middle) < abs($far_x - $spine_middle)}] "pins [$inst getName]" \
      [format "pin edge at %.2f um, spine middle at %.2f um" $pin_x $spine_middle]
  }
}

# UNIT STRIPS
# The receivers, median unit and AHB-Lite block in the south strip, the
# transmitters in the north strip and each row controller in its spine row:
# every cell that synthesis put in a unit lies in the unit's strip.
set geometry [top_geometry [um [$core xMin]] [um [$core yMin]]]
foreach strip [unit_strips $geometry] {
  lassign $strip name box region_box units
  lassign $box bx0 by0 bx1 by1
  set members 0
  set strays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [cell_unit $inst]
    set match 0
    foreach pattern $units {
      if {$unit ne "" && [string match $pattern $unit]} {
        set match 1
      }
    }
    if {!$match} continue
    incr members
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $bx0 - 0.001 || $cy0 < $by0 - 0.001 || $cx1 > $bx1 + 0.001 || $cy1 > $by1 + 0.001} {
      lappend strays [$inst getName]
    }
  }
  verdict [expr {$members > 0 && [llength $strays] == 0}] "strip $name" \
    "[llength $strays] of $members unit cells outside [lrange $strays 0 2]"
}

# KEEP-OUTS
# No standard cell within the row halo of a macro, and no macro outside the
# core or over another.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set intruders 0
set overlaps 0
set outside 0
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  if {$mx0 < $core_x0 || $my0 < $core_y0 || $mx1 > $core_x1 || $my1 > $core_y1} {
    incr outside
  }
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 < $mx1 && $ox1 > $mx0 && $oy0 < $my1 && $oy1 > $my0} {
      incr overlaps
    }
  }
  set kx0 [expr {$mx0 - $halo_x + 0.001}]
  set ky0 [expr {$my0 - $halo_y + 0.001}]
  set kx1 [expr {$mx1 + $halo_x - 0.001}]
  set ky1 [expr {$my1 + $halo_y - 0.001}]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 && $cx1 > $kx0 && $cy0 < $ky1 && $cy1 > $ky0} {
      incr intruders
    }
  }
}
verdict [expr {$outside == 0}] "macros in core" "$outside outside"
verdict [expr {$overlaps == 0}] "macro overlaps" "[expr {$overlaps / 2}] pairs"
verdict [expr {$intruders == 0}] "macro halos" "$intruders cells within $halo_x x $halo_y um of a macro"

# UTILIZATION
# Standard cells over the core area left free by the macros
set macro_area 0.0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  set macro_area [expr {$macro_area + ($mx1 - $mx0) * ($my1 - $my0)}]
}
set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization <= $::env(TOP_UTILIZATION_MAX)}] "utilization" \
  [format "%.1f%% of %.0f um2 free of macros, at most %s%%" $utilization \
    [expr {$core_area - $macro_area}] $::env(TOP_UTILIZATION_MAX)]

# PIN SIDES
# Inputs, AHB-Lite, clocks, resets, test pins and scan_in on the south edge;
# the result streams with their ready inputs, and scan_out, on the north edge.
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expr {[regexp {^(m_axis|scan_out)} $name] ? "north" : "south"}]
  set edge_y [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
  set placed 0
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= $edge_y && [$box yMax] >= $edge_y} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# ROUTING LAYERS
# Signal routing from M2 to M7; the top's M7 straps carry the supply.
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "routing layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set strap_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
verdict [expr {[dict exists $strap_layers M7] && ![dict exists $strap_layers M8]}] "supply straps" \
  "layers [lsort [dict keys $strap_layers]]"

# SCAN CHAINS
# Each top chain runs from scan_in[k] to scan_out[k] through at most the
# chain limit of flops; each tile chain passes straight to its ports.
proc loads_through_buffers {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_through_buffers $out]
      }
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 80} {$chain < 80 + $::env(TOP_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set state open
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [loads_through_buffers $net]
    if {"scan_out\[$chain\]" in $loads} {
      set state closed
      break
    }
    set next [lsearch -all -inline -glob $loads */SI]
    if {[llength $next] != 1} break
    set flop [$block findInst [string range [lindex $next 0] 0 end-3]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  verdict [expr {$state eq "closed" && $length <= $::env(TOP_SCAN_CHAIN_MAX)}] "scan chain $chain" \
    [expr {$state eq "closed" ? "$length flops" : "broken after $length flops"}]
}
verdict [expr {$chained == $scan_flops}] "scan flops chained" "$chained of $scan_flops top flops"

set open_tile_chains 0
foreach tile $tiles {
  set index [unit_index $tile u_tile]
  for {set chain 0} {$chain < 10} {incr chain} {
    set port [expr {10 * $index + $chain}]
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set out_net [[$tile findITerm "scan_out\[$chain\]"] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" \
        || "[$tile getName]/scan_in\[$chain\]" ni [loads_through_buffers $in_net] \
        || "scan_out\[$port\]" ni [loads_through_buffers $out_net]} {
      incr open_tile_chains
    }
  }
}
verdict [expr {$open_tile_chains == 0}] "tile scan chains" \
  "$open_tile_chains of [expr {10 * [llength $tiles]}] not passed through to their ports"

# VERDICT
if {$failures > 0} {
  puts "check_top: $failures checks failed"
  exit 1
}
puts "check_top: all checks passed"
