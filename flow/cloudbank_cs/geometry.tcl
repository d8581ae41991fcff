proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Instances whose master has the given name, sorted by instance name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Index in an instance name such as u_tile5 or u_ibuf2/u_macro
proc unit_index {inst prefix} {
  if {![regexp "${prefix}(\[0-9\]+)" [$inst getName] -> index]} {
    utl::error FLW 910 "[$inst getName] has no index after $prefix"
  }
  return $index
}

# Mean height of the tile pins whose names start with one of the prefixes,
# as a fraction of the tile height
proc tile_pin_band {master prefixes} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set match 0
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        set match 1
      }
    }
    if {!$match} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 911 "cs_tile has no pins named [join $prefixes {, }]"
  }
  return [expr {$sum / $count / [$master getHeight]}]
}

# Placement site of the standard cells
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 913 "no site $::env(PLACE_SITE)"
}

# Positions of every macro and strip in um, from the lower left corner of the
# core, for the tile and SRAM masters in the database and the TOP_* settings
proc top_geometry {core_x core_y} {
  set db [ord::get_db]
  set tile [$db findMaster cs_tile]
  set buffer [$db findMaster fakeram_256x64]
  set grid [$db findMaster fakeram7_64x21]
  foreach {name master} [list tile $tile buffer $buffer grid $grid] {
    if {$master eq "NULL"} {
      utl::error FLW 912 "no LEF view for the $name macro"
    }
    dict set geometry ${name}_width [um [$master getWidth]]
    dict set geometry ${name}_height [um [$master getHeight]]
  }
  set site [core_site]
  set row_height [um [$site getHeight]]
  set site_width [um [$site getWidth]]
  dict set geometry row_height $row_height

  set tile_width [dict get $geometry tile_width]
  set tile_height [dict get $geometry tile_height]
  set buffer_width [dict get $geometry buffer_width]
  set buffer_height [dict get $geometry buffer_height]
  set grid_width [dict get $geometry grid_width]
  set grid_height [dict get $geometry grid_height]
  set rows [expr {[llength [instances_of cs_tile]] / 2}]
  dict set geometry rows $rows

  # columns
  set spine_west [snap_up [expr {$core_x + $tile_width}] $site_width]
  set ibuf_x [snap_up [expr {$spine_west + $::env(TOP_PORT_STRIP)}] $site_width]
  set obuf_x [snap_up [expr {$ibuf_x + $buffer_width + $::env(TOP_SPINE_MIDDLE)}] $site_width]
  set spine_east [snap_up [expr {$obuf_x + $buffer_width + $::env(TOP_PORT_STRIP)}] $site_width]
  dict set geometry core_x $core_x
  dict set geometry core_y $core_y
  dict set geometry west_x $core_x
  dict set geometry spine_west $spine_west
  dict set geometry ibuf_x $ibuf_x
  dict set geometry obuf_x $obuf_x
  set middle [expr {($ibuf_x + $buffer_width + $obuf_x) / 2.0}]
  dict set geometry grid_x [snap_down [expr {$middle - $grid_width / 2.0}] $site_width]
  dict set geometry spine_east $spine_east
  dict set geometry east_x $spine_east
  dict set geometry core_width [expr {$spine_east + $tile_width - $core_x}]

  # rows: each SRAM faces the band of tile pins that it serves
  set pitch [snap_up [expr {$tile_height + $::env(TOP_TILE_CHANNEL)}] $row_height]
  set cand_band [tile_pin_band $tile {cand_}]
  set ghost_band [tile_pin_band $tile {ghost_}]
  set result_band [tile_pin_band $tile {res_}]
  for {set r 0} {$r < $rows} {incr r} {
    set row_y [snap_up [expr {$core_y + $::env(TOP_SOUTH_STRIP) + $r * $pitch}] $row_height]
    dict set geometry row_y $r $row_y
    dict set geometry ibuf_y $r [band_position $row_y $tile_height $cand_band $buffer_height $row_height]
    dict set geometry obuf_y $r [band_position $row_y $tile_height $result_band $buffer_height $row_height]
    dict set geometry grid_y $r [band_position $row_y $tile_height $ghost_band $grid_height $row_height]
  }
  set last_top [expr {[dict get $geometry row_y [expr {$rows - 1}]] + $tile_height}]
  dict set geometry north_y [snap_up $last_top $row_height]
  dict set geometry core_height [snap_up [expr {$last_top + $::env(TOP_NORTH_STRIP) - $core_y}] $row_height]
  dict set geometry channel [expr {$pitch - $tile_height}]
  return $geometry
}

# Lower edge of a macro centred on a pin band, kept within the tile row
proc band_position {row_y tile_height band macro_height row_height} {
  set y [expr {$row_y + $band * $tile_height - $macro_height / 2.0}]
  set y [expr {max($row_y, min($y, $row_y + $tile_height - $macro_height))}]
  return [snap_down $y $row_height]
}

# Strips of the floorplan as {name strip region units}: the strip and the
# region are boxes in um, each unit a pattern of top-level instance names.
# The region, which guides global placement, leaves a band along the south
# and north edges for the port buffers, and in a spine row the strips next
# to the tiles for the port registers.
proc unit_strips {geometry} {
  set x0 [dict get $geometry core_x]
  set y0 [dict get $geometry core_y]
  set x1 [expr {$x0 + [dict get $geometry core_width]}]
  set y1 [expr {$y0 + [dict get $geometry core_height]}]
  set band $::env(TOP_PORT_BAND)
  set halo $::env(MACRO_ROWS_HALO_Y)
  set south_top [dict get $geometry row_y 0]
  set north_bottom [dict get $geometry north_y]

  # link receivers, median unit, event control, AHB-Lite block and the reset
  # synchronizers at the clock entry
  lappend strips [list south [list $x0 $y0 $x1 $south_top] \
    [list $x0 [expr {$y0 + $band}] $x1 [expr {$south_top - $halo}]] \
    {u_rx* u_median u_event_ctrl u_ahb* u_bridge u_regs u_core_*}]

  # transmitters
  lappend strips [list north [list $x0 $north_bottom $x1 $y1] \
    [list $x0 [expr {$north_bottom + $halo}] $x1 [expr {$y1 - $band}]] \
    {u_tx*}]

  # row controller r and the SRAM wrappers of row r, between the tiles of row r
  set channel [dict get $geometry channel]
  set buffer_east [expr {[dict get $geometry obuf_x] + [dict get $geometry buffer_width]}]
  for {set row 0} {$row < [dict get $geometry rows]} {incr row} {
    set row_y [dict get $geometry row_y $row]
    set row_top [expr {$row_y + [dict get $geometry tile_height]}]
    lappend strips [list row$row \
      [list [dict get $geometry spine_west] [expr {$row_y - $channel / 2.0}] \
        [dict get $geometry spine_east] [expr {$row_top + $channel / 2.0}]] \
      [list [dict get $geometry ibuf_x] $row_y $buffer_east $row_top] \
      [list u_row$row u_ibuf$row u_obuf$row u_grid$row]]
  }
  return $strips
}

# Box in um between a tile and the SRAMs of its row, for the registers of
# the row controller that drive or capture the tile's ports
proc port_strip {geometry tile} {
  set row_y [dict get $geometry row_y [expr {[unit_index $tile u_tile] / 2}]]
  set row_top [expr {$row_y + [dict get $geometry tile_height]}]
  if {[unit_index $tile u_tile] % 2 == 0} {
    return [list [dict get $geometry spine_west] $row_y [dict get $geometry ibuf_x] $row_top]
  }
  set buffer_east [expr {[dict get $geometry obuf_x] + [dict get $geometry buffer_width]}]
  return [list $buffer_east $row_y [dict get $geometry spine_east] $row_top]
}

# Port logic of a tile: the flops that drive or capture its ports, with the
# buffers and inverters between them and the pins, and a gate whose only load
# is a capturing flop (the synchronous reset of a port register). The clock,
# scan and test pins are left out.
proc port_cells {tile} {
  set cells {}
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [regexp {^(clk|scan_|test_mode)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend cells {*}[drivers_to_flop $net]
    } else {
      lappend cells {*}[loads_to_flops $net]
    }
  }
  return [lsort -unique $cells]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc drivers_to_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    if {[$master isSequential]} {
      return [list $inst]
    }
    set input [$inst findITerm A]
    if {[is_buffer $master] && [$input getNet] ne "NULL"} {
      return [concat [list $inst] [drivers_to_flop [$input getNet]]]
    }
  }
  return {}
}

proc loads_to_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {[is_buffer $master]} {
      lappend found $inst {*}[loads_to_flops [$output getNet]]
      continue
    }
    set sinks [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
      lappend found $inst [[lindex $sinks 0] getInst]
    }
  }
  return $found
}

# Top-level unit of a cell that synthesis put in a unit, or empty for the
# spine stages, which sit halfway between a strip and a row, and for cells
# that repair and the clock tree add later
proc cell_unit {inst} {
  set path [$inst getName]
  set leaf [lindex [split $path /] end]
  if {[regexp {g_(south|north|spine)} $path]} {
    return ""
  }
  if {[regexp {^(wire|rebuffer|split|place|load_slew|max_cap|max_length|hold|input|output|clkbuf|clkload|clone|fanout)[0-9]+$} $leaf]} {
    return ""
  }
  set unit [lindex [split $path /] 0]
  if {$unit eq $path} {
    return ""
  }
  return $unit
}
