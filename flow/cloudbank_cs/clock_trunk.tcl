# CLOCK TRUNK
# The core clock enters at the south edge and runs up the spine as a trunk of
# BUFx12f buffers, a common run to the middle of the rows and then a binary
# tree to each row. At each tap (the south strip, each row, the north strip)
# a tap buffer feeds:
#   - a tile buffer that drives the clock pins of the row's two tiles, which
#     face each other across the spine at the same height;
#   - a region root buffer for the ungated registers of that part of the
#     spine, whose tree the tree builder makes;
#   - a gate root buffer for the clock pins of that part's clock gates, so
#     that the gates see the clock early and any balancing delay of a gated
#     branch goes below its gate.
# The tree builder gets the region roots, the gate roots and each gate's
# output as clock nets of their own, and leaves the trunk, the taps and the
# tile nets as they are. After the tree (cts_post.tcl) the taps are brought
# to one arrival by buffers behind the earlier taps' buffers, since the
# strips' runs differ from the rows'. Every region root and gated branch is
# then delayed below its driver until its registers see the clock when the
# tiles' port registers do: the tiles' pin arrival plus the tile's insertion
# delay.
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

  # Repeaters from (x0, y0) toward (x1, y1), one every 100 um at most, the
  # first at the start; returns the net that arrives.
  proc add_run {net x0 y0 x1 y1 name} {
    variable trunk_cell
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / double([dbu 100.0]))))}]
    for {set i 0} {$i < $steps} {incr i} {
      set x [expr {round($x0 + ($x1 - $x0) * $i / double($steps))}]
      set y [expr {round($y0 + ($y1 - $y0) * $i / double($steps))}]
      add_buffer ${name}_$i $trunk_cell $net $x $y ${name}_$i
      set net [[ord::get_db_block] findNet ${name}_$i]
    }
    return $net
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

    # INPUT BRANCHES: gated branches whose registers mostly capture an input
    # port (TOP_INPUT_BRANCHES_ON_TAP). Their gates take the tap itself, as
    # the large gates do, so that no gate-root tree makes them late.
    set input_registers {}
    if {$::env(TOP_INPUT_BRANCHES_ON_TAP)} {
      # from each signal input through buffers to the D pins that it reaches
      set queue {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
          lappend queue [$bterm getNet]
        }
      }
      while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          if {[regexp {^(BUF|HB)} $load_master]} {
            set out [$load_inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          } elseif {[[$load getMTerm] getName] eq "D"} {
            dict set input_registers [$load_inst getName] 1
          }
        }
      }
      utl::report "Clock trunk: [dict size $input_registers] registers capture an input port"
    }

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
      set kind registers
      if {[string match ICG* [$master getName]]} {
        # A gate with a large branch (the median unit's, 298 flops) takes the
        # tap itself: behind the gate root its branch came out 80 ps later
        # than the others, and no delay below a gate can make one earlier.
        set gated [[$inst findITerm GCLK] getNet]
        set kind [expr {$gated ne "NULL" && [llength [$gated getITerms]] > 100 ? "large_gates" : "gates"}]
        if {$kind eq "gates" && $gated ne "NULL" && [dict size $input_registers]} {
          set capturing 0
          set loads 0
          foreach load [$gated getITerms] {
            if {[$load isOutputSignal]} continue
            incr loads
            if {[dict exists $input_registers [[$load getInst] getName]]} {
              incr capturing
            }
          }
          if {$loads > 0 && 2 * $capturing >= $loads} {
            set kind large_gates
            utl::report "Clock trunk: [$inst getName] on its tap, $capturing of $loads registers capture an input port"
          }
        }
      }
      dict lappend sinks $best,$kind $iterm
    }

    # TRUNK
    # A common run from the entry to the middle of the rows, then a binary
    # tree along the spine: the middle node feeds one node for each pair of
    # rows, which feeds the two rows' taps. Every row thus sees the same
    # wire and the same buffers at every corner. A chain of taps up the spine
    # clocked the rows 58 ps apart at SS, and delay cells that evened them
    # out at SS left them 50 ps apart at FF, where wire slows less than cells.
    set row_taps [lrange $taps 1 end-1]
    if {[llength $row_taps] % 2} {
      utl::error FLW 934 "the spine tree pairs the rows: [llength $row_taps] rows"
    }
    set row_ys [lmap tap $row_taps {lindex $tap 1}]
    set middle_y [expr {round([tcl::mathop::+ {*}$row_ys] / double([llength $row_ys]))}]
    set previous [add_run $root $entry_x $south_y $spine_x $middle_y clk_trunk_entry]
    set middle [add_buffer clk_trunk_middle $trunk_cell $previous $spine_x $middle_y clk_trunk_middle]
    set middle_net [$block findNet clk_trunk_middle]
    set trunk_nets {}
    set pair_ys {}
    foreach {lower upper} $row_taps {
      set pair_y [expr {round(([lindex $lower 1] + [lindex $upper 1]) / 2.0)}]
      set pair_name [lindex $lower 0]_[lindex $upper 0]
      add_buffer clk_trunk_$pair_name $trunk_cell $middle_net $spine_x $pair_y clk_trunk_$pair_name
      set pair_net [$block findNet clk_trunk_$pair_name]
      dict set trunk_nets [lindex $lower 0] $pair_net
      dict set trunk_nets [lindex $upper 0] $pair_net
      dict set pair_ys $pair_net $pair_y
    }

    # The strips hang on the nearest pair node, through a repeater on the
    # way where the run is long.
    foreach tap [list [lindex $taps 0] [lindex $taps end]] {
      lassign $tap name y
      set best ""
      dict for {net pair_y} $pair_ys {
        if {$best eq "" || abs($pair_y - $y) < abs([dict get $pair_ys $best] - $y)} {
          set best $net
        }
      }
      dict set trunk_nets $name [add_run $best $spine_x [dict get $pair_ys $best] $spine_x $y clk_trunk_$name]
    }

    # TAPS
    set tap_nets {}
    foreach tap $taps {
      lassign $tap name y
      add_buffer clk_tap_$name $trunk_cell [dict get $trunk_nets $name] $spine_x $y clk_tap_$name
      dict set tap_nets $name [$block findNet clk_tap_$name]
    }

    # TILE CLOCK PINS
    foreach tap $taps {
      lassign $tap name y tile_pins
      if {![llength $tile_pins]} continue
      add_buffer clk_tiles_$name $trunk_cell [dict get $tap_nets $name] $spine_x $y clk_tiles_$name
      set net [$block findNet clk_tiles_$name]
      foreach iterm $tile_pins {
        $iterm disconnect
        $iterm connect $net
      }
    }

    # REGION ROOTS AND GATE ROOTS
    set clock_nets {}
    set moved 0
    set clustered 0
    set ::clustered_gates {}
    foreach tap $taps {
      lassign $tap name y
      set trunk [dict get $tap_nets $name]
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
      if {[dict exists $sinks $name,large_gates]} {
        foreach iterm [dict get $sinks $name,large_gates] {
          $iterm disconnect
          $iterm connect $trunk
          incr moved
        }
      }
      if {[dict exists $sinks $name,gates]} {
        add_buffer clk_gates_$name $gate_root_cell $trunk $spine_x $y clk_gates_$name
        set net [$block findNet clk_gates_$name]
        foreach iterm [dict get $sinks $name,gates] {
          $iterm disconnect
          $iterm connect $net
          incr moved
          # GATE CLUSTER: each gate goes beside its gate root, so that the
          # net that runs in every idle cycle is short; the legalizer spreads
          # them to the nearest free sites below.
          if {$::env(TOP_GATE_CLUSTER)} {
            set gate [$iterm getInst]
            $gate setLocation [expr {$spine_x - [[$gate getMaster] getWidth] / 2}] $y
            $gate setPlacementStatus PLACED
            lappend ::clustered_gates $gate
            incr clustered
          }
        }
        lappend clock_nets clk_gates_$name
      }
      utl::report [format "Clock trunk: tap %-6s at y %.1f um, %d registers, %d gates, %d large gates, %d tile pins" $name \
        [expr {$y / 1000.0}] \
        [expr {[dict exists $sinks $name,registers] ? [llength [dict get $sinks $name,registers]] : 0}] \
        [expr {[dict exists $sinks $name,gates] ? [llength [dict get $sinks $name,gates]] : 0}] \
        [expr {[dict exists $sinks $name,large_gates] ? [llength [dict get $sinks $name,large_gates]] : 0}] \
        [llength [lindex $tap 2]]]
    }
    if {$clustered} {
      detailed_placement
      check_placement
      # The tree builder moves a gate toward the registers of its branch
      # unless the gate is fixed; cts_post.tcl frees them again.
      foreach gate $::clustered_gates {
        $gate setPlacementStatus FIRM
      }
      utl::report "Clock trunk: $clustered gates placed beside their gate roots"
    }
    set left [expr {[llength [$root getITerms]] - 1}]
    utl::report "Clock trunk: $moved sinks moved to region and gate roots, $left other pins left on [$root getName]"
    return $clock_nets
  }
}

# TAPS AND TARGETS
# Needs clock_branch_procs.tcl and a timed session with the clock propagated.
namespace eval clock_trunk {
  # The mean arrival at the loads of each tap net, in ps
  proc tap_arrivals {clock} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
      if {![regexp {^clk_tap_(\w+)$} [$net getName] -> tap]} continue
      set times {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $clock]} {
          lappend times [expr {[clock_branches::at_corner [dict get $arrival $clock]] * 1e12}]
        }
      }
      if {![llength $times]} {
        utl::error FLW 933 "no clock arrival on [$net getName]"
      }
      dict set found $tap [clock_branches::mean $times]
    }
    return $found
  }

  # Buffers behind each tap's buffer until every tap is within the tolerance
  # of the latest one.
  proc equalize_taps {clock tolerance cell max_cells reestimate {step 18.0}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set count {}
    for {set round 1} {$round <= 6} {incr round} {
      set arrivals [tap_arrivals $clock]
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      set changed 0
      dict for {tap arrival} $arrivals {
        if {$arrival >= $latest - $tolerance} continue
        set have [expr {[dict exists $count $tap] ? [dict get $count $tap] : 0}]
        set cells [expr {min(max(1, int(($latest - $arrival) / $step / 2)), $max_cells - $have)}]
        if {$cells <= 0} continue
        set net [$block findNet clk_tap_$tap]
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
          insert_buffer -net [get_nets clk_tap_$tap] -buffer_cell $cell \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name clock_tap -net_name clock_tap_net
        }
        dict incr count $tap $cells
        set changed 1
      }
      if {!$changed} break
      if {$reestimate} {
        estimate_parasitics -placement
      }
    }
    dict for {tap arrival} [tap_arrivals $clock] {
      set cells [expr {[dict exists $count $tap] ? [dict get $count $tap] : 0}]
      utl::report [format "Clock trunk: tap %-6s %7.1f ps, %d buffers behind its tap buffer" $tap $arrival $cells]
    }
  }

  # One target for every region root and gated branch of the core clock: the
  # mean arrival at the tiles' clock pins plus the tile's insertion delay,
  # midway between the least and the most clock tree path of its view at the
  # corner measured.
  proc targets {clock tile_lib} {
    set block [ord::get_db_block]
    lassign [clock_branches::view_insertion $tile_lib] low high
    set insertion [expr {($low + $high) / 2.0}]
    set times {}
    dict for {name entry} [clock_branches::macro_pins $clock] {
      lassign $entry master time
      if {$master eq "cs_tile"} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      utl::error FLW 932 "no clock arrival at the tiles' clock pins"
    }
    set pin_arrival [clock_branches::mean $times]
    set target [expr {$pin_arrival + $insertion}]
    utl::report [format "Clock trunk: tile pins %.1f ps (%.1f to %.1f), tile insertion %.1f ps (%.1f to %.1f) from %s, target %.1f ps" \
      $pin_arrival [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $insertion $low $high [file tail $tile_lib] $target]

    # region roots, and each gate whose clock comes from a gate root
    set targets {}
    foreach net [$block getNets] {
      if {[regexp {^clk_region_\w+$} [$net getName]]} {
        dict set targets [$net getName] $target
      }
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL" || ![regexp {^clk_(gates|tap)_} [source_root [$inst findITerm CLK]]]} continue
      dict set targets [$gated getName] $target
    }
    set clock_branches::roots [dict map {name value} $targets {set value 1}]
    return $targets
  }

  # The first net named clk_* above a pin, through the tree's buffers
  proc source_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[string match clk_* [$net getName]]} {
        return [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
}
