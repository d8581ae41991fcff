# CLOCK TRUNK
# The core clock enters at the south edge and runs up the spine as a trunk of
# BUFx12f buffers, one at the clock entry and one at each tile row. Each tap
# feeds:
#   - a tile buffer that drives the clock pins of the row's two tiles, which
#     face each other across the spine at the same height;
#   - a region root buffer for the ungated registers of that part of the
#     spine (south strip, each row, north strip), whose tree the tree builder
#     makes;
#   - a gate root buffer for the clock pins of that part's clock gates, so
#     that the gates see the clock early and any balancing delay goes below
#     each gate.
# The tree builder gets the region roots, the gate roots and each gate's
# output as clock nets of their own, and leaves the trunk and the tile nets
# as they are. After the tree, cts_post.tcl hangs the SRAMs on the register
# leaves and delays each region root and gated branch below its driver so
# that the spine's registers see the clock when the neighbouring tiles' port
# registers do: the tile pin's arrival plus the tile's insertion delay from
# its view.
#
# Everything is found by query: tiles by master, rows by the height of the
# tiles' clock pins, the spine by their mean x, the entry by the clock port.

namespace eval clock_trunk {
  variable trunk_cell BUFx12f_ASAP7_75t_L
  variable gate_root_cell BUFx4_ASAP7_75t_L

  proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
  }

  # A new buffer placed at (x, y) in DBU, snapped to the row grid, with its
  # input on net_in and its output on a new net of the given name.
  proc add_buffer {name cell net_in x y out_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 930 "no master $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set height [$site getHeight]
    set width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set snapped_y [expr {$row_y + round(double($y - $row_y) / $height) * $height}]
    set snapped_x [expr {$row_x + round(double($x - $row_x) / $width) * $width}]
    $inst setLocation $snapped_x $snapped_y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block $out_name]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $out
    return $inst
  }

  proc build {} {
    variable trunk_cell
    variable gate_root_cell
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # CLOCK NET
    # The port's net, or the net behind a port buffer if the flow added one.
    set port [$block findBTerm clk]
    set root [$port getNet]
    set loads [$root getITerms]
    if {[llength $loads] == 1} {
      set only [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$only getMaster] getName]]} {
        set root [[$only findITerm Y] getNet]
      }
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # TILES AND ROWS
    set rows {}
    set xs {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "cs_tile"} continue
      set iterm [$inst findITerm clk]
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      dict lappend rows [expr {round($y / 1000.0)}] [list $iterm $y]
    }
    if {[dict size $rows] == 0} {
      utl::error FLW 931 "no cs_tile instance"
    }
    set spine_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set row_keys [lsort -integer [dict keys $rows]]

    # TAPS: the south strip, each row, the north strip
    set south_y [expr {[$core yMin] + [dbu 6.0]}]
    set taps [list [list south $south_y]]
    set index 0
    foreach key $row_keys {
      set entries [dict get $rows $key]
      lappend taps [list row$index [lindex $entries 0 1] [lmap entry $entries {lindex $entry 0}]]
      incr index
    }
    set north_y [expr {[$core yMax] - [dbu 6.0]}]
    lappend taps [list north $north_y]

    # SINKS by part of the spine, nearest tap in height
    set sinks {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      lassign [$iterm getAvgXY] ok x y
      set best ""
      set best_distance 0
      foreach tap $taps {
        set distance [expr {abs($y - [lindex $tap 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $tap 0]
          set best_distance $distance
        }
      }
      set kind [expr {[string match ICG* [$master getName]] ? "gates" : "registers"}]
      dict lappend sinks $best,$kind $iterm
    }

    # TRUNK
    set previous $root
    set trunk_nets {}
    foreach tap $taps {
      lassign $tap name y
      if {$name eq "north"} {
        # the north strip hangs on the last row's tap
        dict set trunk_nets north [dict get $trunk_nets [lindex $taps end-1 0]]
        continue
      }
      set x [expr {$name eq "south" ? $entry_x : $spine_x}]
      add_buffer clk_trunk_$name $trunk_cell $previous $x $y clk_trunk_$name
      set previous [$block findNet clk_trunk_$name]
      dict set trunk_nets $name $previous
    }

    # TILE CLOCK PINS
    foreach tap $taps {
      lassign $tap name y tile_pins
      if {![llength $tile_pins]} continue
      add_buffer clk_tiles_$name $trunk_cell [dict get $trunk_nets $name] $spine_x $y clk_tiles_$name
      set net [$block findNet clk_tiles_$name]
      foreach iterm $tile_pins {
        $iterm disconnect
        $iterm connect $net
      }
    }

    # REGION ROOTS AND GATE ROOTS
    set clock_nets {}
    set moved 0
    foreach tap $taps {
      lassign $tap name y
      set trunk [dict get $trunk_nets $name]
      if {[dict exists $sinks $name,registers]} {
        add_buffer clk_region_$name $trunk_cell $trunk $spine_x $y clk_region_$name
        set net [$block findNet clk_region_$name]
        foreach iterm [dict get $sinks $name,registers] {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        lappend clock_nets clk_region_$name
      }
      if {[dict exists $sinks $name,gates]} {
        add_buffer clk_gates_$name $gate_root_cell $trunk $spine_x $y clk_gates_$name
        set net [$block findNet clk_gates_$name]
        foreach iterm [dict get $sinks $name,gates] {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        lappend clock_nets clk_gates_$name
      }
      utl::report [format "Clock trunk: tap %-6s at y %.1f um, %d registers, %d gates, %d tile pins" $name \
        [expr {$y / 1000.0}] \
        [expr {[dict exists $sinks $name,registers] ? [llength [dict get $sinks $name,registers]] : 0}] \
        [expr {[dict exists $sinks $name,gates] ? [llength [dict get $sinks $name,gates]] : 0}] \
        [llength [lindex $tap 2]]]
    }
    set left [expr {[llength [$root getITerms]] - 1}]
    utl::report "Clock trunk: $moved sinks moved to region and gate roots, $left other pins left on [$root getName]"
    return $clock_nets
  }
}

# TARGETS
# After the tree: each region root and each gated branch of the core clock
# gets the arrival that its neighbouring tiles' port registers have, the
# mean arrival at the row's tile clock pins plus the tile's insertion delay
# (midway between the least and the most clock tree path of the tile's view
# at the corner loaded first). The south strip takes the first row's target
# and the north strip the last row's. Needs clock_branch_procs.tcl.
namespace eval clock_trunk {
  proc targets {clock tile_lib} {
    set block [ord::get_db_block]
    lassign [clock_branches::view_insertion $tile_lib] low high
    set insertion [expr {($low + $high) / 2.0}]
    set pins [clock_branches::macro_pins $clock]
    set tap_target {}
    set rows {}
    foreach net [$block getNets] {
      if {![regexp {^clk_tiles_(row[0-9]+)$} [$net getName] -> tap]} continue
      set times {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $pins $name]} {
          lappend times [lindex [dict get $pins $name] 1]
        }
      }
      if {![llength $times]} {
        utl::error FLW 932 "no clock arrival at the tiles on [$net getName]"
      }
      dict set tap_target $tap [expr {[clock_branches::mean $times] + $insertion}]
      lappend rows $tap
    }
    set rows [lsort -dictionary $rows]
    dict set tap_target south [dict get $tap_target [lindex $rows 0]]
    dict set tap_target north [dict get $tap_target [lindex $rows end]]
    utl::report [format "Clock trunk: tile insertion %.1f ps (%.1f to %.1f) from %s" $insertion $low $high [file tail $tile_lib]]
    dict for {tap target} $tap_target {
      utl::report [format "Clock trunk: target %-6s %.1f ps" $tap $target]
    }

    # region roots, and each gate's branch by the gate root that clocks it
    set targets {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[regexp {^clk_region_(\w+)$} $name -> tap]} {
        dict set targets $name [dict get $tap_target $tap]
      }
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set source [[$inst findITerm CLK] getNet]
      set gated [[$inst findITerm GCLK] getNet]
      if {$source eq "NULL" || $gated eq "NULL"} continue
      if {![regexp {^clk_gates_(\w+)$} [$source getName] -> tap]} continue
      dict set targets [$gated getName] [dict get $tap_target $tap]
    }
    set clock_branches::roots [dict map {name target} $targets {set target 1}]
    return $targets
  }
}
