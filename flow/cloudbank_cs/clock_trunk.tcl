# CLOCK TRUNK
# The core clock enters at the south edge, where the root gate u_root_gate
# stands, and every register, SRAM and tile behind that gate hangs on a trunk
# of BUFx12f buffers from its output: a common run from a first buffer beside
# the gate to the middle of the rows, then a binary tree to each row. At each
# tap (the south strip, each row, the north strip) a tap buffer feeds:
#   - a tile buffer that drives the clock pins of the row's two tiles, which
#     face each other across the spine at the same height;
#   - a region root buffer for the ungated registers of that part of the
#     spine, whose tree the tree builder makes;
#   - a gate root buffer for the clock pins of that part's clock gates, so
#     that the gates see the clock early and any balancing delay of a gated
#     branch goes below its gate.
# A small always-on branch leaves the entry ahead of the root gate: one root
# for its registers and one for the receivers' beat-register gates, each
# with a tree of its own and delayed after the tree to the registers' mean
# arrival (balance_awake), since its port registers must lie near it.
# The tree builder gets the region roots, the gate roots, the always-on
# roots and each gate's output as clock nets of their own, and leaves the
# trunk, the taps and the tile nets as they are. After the tree
# (cts_post.tcl) the taps are brought to one arrival by buffers behind the
# earlier taps' buffers, since the strips hang on the trunk apart from the
# rows. Every
# region root and gated branch is then delayed below its driver until its
# registers see the clock when the tiles' port registers do: the tiles' pin
# arrival plus the tile's insertion delay.
#
# Everything is found by query: tiles by master, rows by the height of the
# tiles' clock pins, the spine by their mean x, the root gate by name.

namespace eval clock_trunk {
  variable trunk_cell BUFx12f_ASAP7_75t_L
  variable gate_root_cell BUFx4_ASAP7_75t_L
  variable awake_root_cell BUFx4_ASAP7_75t_L

  proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
  }

  # The root gate's cell
  proc root_gate {} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match u_root_gate/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    utl::error FLW 935 "no root clock gate u_root_gate"
  }

  # A new buffer placed at (x, y) in DBU, snapped to the row grid, from net_in
  # to a new clock net of the given name, which it returns. The cell takes the
  # net's name with clkbuf_ in place of clk_, so that no net shares its
  # driver's name.
  proc add_buffer {cell net_in x y net_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 930 "no master $cell"
    }
    set inst [odb::dbInst_create $block $master [regsub {^clk_} $net_name clkbuf_]]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set height [$site getHeight]
    set width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set snapped_y [expr {$row_y + round(double($y - $row_y) / $height) * $height}]
    set snapped_x [expr {$row_x + round(double($x - $row_x) / $width) * $width}]
    $inst setLocation $snapped_x $snapped_y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block $net_name]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $out
    return $out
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
      set net [add_buffer $trunk_cell $net $x $y ${name}_$i]
    }
    return $net
  }

  proc load_pins {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  }

  proc build {} {
    variable trunk_cell
    variable gate_root_cell
    variable awake_root_cell
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # CLOCK NETS
    # The port's net, or the net behind a port buffer if the flow added one,
    # feeds the root gate and the always-on registers and gates.
    set port [$block findBTerm clk]
    set root [$port getNet]
    set loads [$root getITerms]
    if {[llength $loads] == 1} {
      set only [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$only getMaster] getName]]} {
        set root [[$only findITerm Y] getNet]
      }
    }
    set gate [root_gate]
    if {[[$gate findITerm CLK] getNet] ne $root} {
      utl::error FLW 936 "[$gate getName] is not clocked from [$root getName]"
    }
    set gated [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gate_x gate_y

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

    # SINKS behind the root gate, by part of the spine, nearest tap in height
    set sinks {}
    foreach iterm [$gated getITerms] {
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
        set branch [[$inst findITerm GCLK] getNet]
        set kind [expr {$branch ne "NULL" && [llength [$branch getITerms]] > 100 ? "large_gates" : "gates"}]
      }
      dict lappend sinks $best,$kind $iterm
    }

    # ALWAYS-ON SINKS: every other load of the clock port's net
    set awake {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        utl::error FLW 937 "[[$iterm getInst] getName] is clocked ahead of the root gate"
      }
      dict lappend awake [expr {[string match ICG* [$master getName]] ? "gates" : "registers"}] $iterm
    }

    # TRUNK
    # A common run from beside the root gate to the middle of the rows, then
    # a binary tree along the spine: the middle node feeds one node for each
    # pair of rows, which feeds the two rows' taps. Every row thus sees the
    # same wire and the same buffers at every corner. A chain of taps up the
    # spine clocked the rows 58 ps apart at SS, and delay cells that evened
    # them out at SS left them 50 ps apart at FF, where wire slows less than
    # cells.
    set row_taps [lrange $taps 1 end-1]
    if {[llength $row_taps] % 2} {
      utl::error FLW 934 "the spine tree pairs the rows: [llength $row_taps] rows"
    }
    set row_ys [lmap tap $row_taps {lindex $tap 1}]
    set middle_y [expr {round([tcl::mathop::+ {*}$row_ys] / double([llength $row_ys]))}]
    set previous [add_run $gated $gate_x $gate_y $spine_x $middle_y clk_trunk_entry]
    set middle_net [add_buffer $trunk_cell $previous $spine_x $middle_y clk_trunk_middle]
    set trunk_nets {}
    set pair_ys {}
    foreach {lower upper} $row_taps {
      set pair_y [expr {round(([lindex $lower 1] + [lindex $upper 1]) / 2.0)}]
      set pair_net [add_buffer $trunk_cell $middle_net $spine_x $pair_y clk_trunk_[lindex $lower 0]_[lindex $upper 0]]
      dict set trunk_nets [lindex $lower 0] $pair_net
      dict set trunk_nets [lindex $upper 0] $pair_net
      dict set pair_ys $pair_net $pair_y
    }

    # The south strip hangs on the first trunk buffer beside the root gate,
    # and the north strip on the nearest pair node, through repeaters only
    # where the run is longer than 150 um. Both come out early, and the tap
    # equalization delays them to the rows; hung on a pair node, the south
    # strip came out three buffers later than the rows, and the rows and the
    # tiles waited for it, which left the root gate's enable path short.
    dict set trunk_nets south [$block findNet clk_trunk_entry_0]
    set north_tap [lindex $taps end]
    lassign $north_tap name y
    set best ""
    dict for {net pair_y} $pair_ys {
      if {$best eq "" || abs($pair_y - $y) < abs([dict get $pair_ys $best] - $y)} {
        set best $net
      }
    }
    set best_y [dict get $pair_ys $best]
    if {abs($y - $best_y) > [dbu 150.0]} {
      set best [add_run $best $spine_x $best_y $spine_x $y clk_trunk_$name]
    }
    dict set trunk_nets $name $best

    # TAPS
    set tap_nets {}
    foreach tap $taps {
      lassign $tap name y
      dict set tap_nets $name [add_buffer $trunk_cell [dict get $trunk_nets $name] $spine_x $y clk_tap_$name]
    }

    # TILE CLOCK PINS
    foreach tap $taps {
      lassign $tap name y tile_pins
      if {![llength $tile_pins]} continue
      set net [add_buffer $trunk_cell [dict get $tap_nets $name] $spine_x $y clk_tiles_$name]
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
      set trunk [dict get $tap_nets $name]
      if {[dict exists $sinks $name,registers]} {
        set net [add_buffer $trunk_cell $trunk $spine_x $y clk_region_$name]
        foreach iterm [dict get $sinks $name,registers] {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        lappend clock_nets [$net getName]
      }
      if {[dict exists $sinks $name,large_gates]} {
        foreach iterm [dict get $sinks $name,large_gates] {
          $iterm disconnect
          $iterm connect $trunk
          incr moved
        }
      }
      if {[dict exists $sinks $name,gates]} {
        set net [add_buffer $gate_root_cell $trunk $spine_x $y clk_gates_$name]
        foreach iterm [dict get $sinks $name,gates] {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        lappend clock_nets [$net getName]
      }
      utl::report [format "Clock trunk: tap %-6s at y %.1f um, %d registers, %d gates, %d large gates, %d tile pins" $name \
        [expr {$y / 1000.0}] \
        [expr {[dict exists $sinks $name,registers] ? [llength [dict get $sinks $name,registers]] : 0}] \
        [expr {[dict exists $sinks $name,gates] ? [llength [dict get $sinks $name,gates]] : 0}] \
        [expr {[dict exists $sinks $name,large_gates] ? [llength [dict get $sinks $name,large_gates]] : 0}] \
        [llength [lindex $tap 2]]]
    }
    set left [expr {[llength [load_pins $gated]] - 1}]
    utl::report "Clock trunk: $moved sinks moved to region and gate roots, $left other pins left on [$gated getName]"

    # ALWAYS-ON ROOTS
    # Both roots stand at the entry beside the root gate.
    foreach kind {registers gates} {
      if {![dict exists $awake $kind]} {
        utl::error FLW 938 "no always-on $kind on [$root getName]"
      }
      set net [add_buffer $awake_root_cell $root $gate_x $gate_y clk_awake_$kind]
      foreach iterm [dict get $awake $kind] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend clock_nets [$net getName]
      utl::report "Clock trunk: [llength [dict get $awake $kind]] always-on $kind on [$net getName]"
    }
    set left [expr {[llength [load_pins $root]] - 3}]
    if {$left} {
      utl::error FLW 939 "$left pins left on [$root getName] beside the root gate and the always-on roots"
    }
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
  # of the tap that was latest at the start. The first round closes half of
  # each gap at the given step for a cell, later rounds count the delay that
  # the cells added, and no tap passes the target by more than half a cell,
  # so the others need not follow.
  proc equalize_taps {clock tolerance cell max_cells reestimate {step 25.0}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set count {}
    set arrivals [tap_arrivals $clock]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set gains {}
    for {set round 1} {$round <= 6} {incr round} {
      set changed {}
      dict for {tap arrival} $arrivals {
        set gap [expr {$target - $arrival}]
        if {$gap <= $tolerance} continue
        set have [expr {[dict exists $count $tap] ? [dict get $count $tap] : 0}]
        if {[llength $gains]} {
          set cells [expr {int($gap / ([tcl::mathop::+ {*}$gains] / [llength $gains]) + 0.5)}]
        } else {
          set cells [expr {int($gap / $step / 2 + 0.5)}]
        }
        set cells [expr {min($cells, $max_cells - $have)}]
        if {$cells <= 0} continue
        set net [$block findNet clk_tap_$tap]
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
          insert_buffer -net [get_nets clk_tap_$tap] -buffer_cell $cell \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name clock_tap -net_name clock_tap_net
        }
        dict incr count $tap $cells
        dict set changed $tap $cells
      }
      if {![dict size $changed]} break
      if {$reestimate} {
        estimate_parasitics -placement
      }
      set next [tap_arrivals $clock]
      dict for {tap cells} $changed {
        lappend gains [expr {([dict get $next $tap] - [dict get $arrivals $tap]) / $cells}]
      }
      set arrivals $next
    }
    dict for {tap arrival} $arrivals {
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

# ALWAYS-ON BRANCH
# Needs a timed session with the clock propagated and both corners loaded.
namespace eval clock_trunk {
  # Clock pins of the registers below a net, through buffers and clock gates
  proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        } elseif {[$master isSequential] && ![$master isBlock]} {
          lappend found $iterm
        }
      }
    }
    return $found
  }

  # {corner ps}: the mean clock arrival at the given clock pins
  proc mean_arrivals {clock iterms} {
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $iterms {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock]} continue
      dict for {corner seconds} [dict get $arrival $clock] {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    return [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]
  }

  # {corner ps}: each group's mean less the mean over every register
  proc awake_offsets {clock iterms} {
    lassign [::clock_arrival::measure $clock] name pins means
    set group [mean_arrivals $clock $iterms]
    return [dict map {corner mean} $means {expr {[dict get $group $corner] - $mean * 1e12}}]
  }

  # Buffers on each always-on root, at its driver, until its registers lie as
  # far after the mean at the slow corner as before it at the fast corner.
  # The branch is made of cells, and the trunk also of wire, which slows
  # less from fast to slow, so one of the two corners is always off the mean.
  # Coarse cells go first and fine cells close the rest; a first cell of
  # each kind measures its gain.
  proc balance_awake {clock coarse fine max_cells} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set slow [lindex $::env(CORNERS) 0]
    set fast [lindex $::env(CORNERS) end]
    foreach root {clk_awake_registers clk_awake_gates} {
      set net [$block findNet $root]
      set iterms [registers_below $net]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set offsets [awake_offsets $clock $iterms]
      set before $offsets
      set added {}
      foreach cell [list $coarse $fine] {
        set gain ""
        while {[tcl::mathop::+ 0 {*}[dict values $added]] < $max_cells} {
          set sum [expr {[dict get $offsets $slow] + [dict get $offsets $fast]}]
          if {$gain eq "" && $cell eq $fine} {
            # about a third of a coarse cell, and no cell where it would pass the target
            set cells [expr {-$sum > $coarse_gain / 6.0 ? 1 : 0}]
          } elseif {$gain eq ""} {
            set cells 1
          } elseif {$cell eq $coarse} {
            set cells [expr {int(-$sum / $gain)}]
          } else {
            set cells [expr {int(-$sum / $gain + 0.5)}]
          }
          if {$sum >= 0 || $cells < 1} break
          for {set i 0} {$i < $cells} {incr i} {
            insert_buffer -net [get_nets $root] -buffer_cell $cell -location [list [expr {$x / $units}] [expr {$y / $units}]] \
              -buffer_name clock_balance_awake -net_name clock_balance_awake_net
          }
          dict incr added $cell $cells
          # legal at once, so that the gain includes the wires that the
          # placer gives the new cells
          detailed_placement
          estimate_parasitics -placement
          set next [awake_offsets $clock $iterms]
          set gain [expr {([dict get $next $slow] + [dict get $next $fast] - $sum) / $cells}]
          set offsets $next
          if {$gain <= 0} {
            utl::error FLW 941 "Clock trunk: $cell on $root gains no delay"
          }
        }
        if {$cell eq $coarse} {
          set coarse_gain [expr {$gain eq "" ? 0.0 : $gain}]
        } elseif {$gain ne ""} {
          variable fine_gain
          dict set fine_gain $root $gain
        }
      }
      utl::report [format "Clock trunk: %s, %d registers, cells %s: %s %.1f -> %.1f ps, %s %.1f -> %.1f ps from the mean" \
        $root [llength $iterms] $added $slow [dict get $before $slow] [dict get $offsets $slow] \
        $fast [dict get $before $fast] [dict get $offsets $fast]]
    }
  }

  # Fine cells on each always-on root where it came out early again, with
  # the gain that balance_awake measured for them
  proc trim_awake {clock fine} {
    variable fine_gain
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set slow [lindex $::env(CORNERS) 0]
    set fast [lindex $::env(CORNERS) end]
    foreach root {clk_awake_registers clk_awake_gates} {
      if {![info exists fine_gain] || ![dict exists $fine_gain $root]} continue
      set net [$block findNet $root]
      set iterms [registers_below $net]
      set offsets [awake_offsets $clock $iterms]
      set sum [expr {[dict get $offsets $slow] + [dict get $offsets $fast]}]
      set cells [expr {int(-$sum / [dict get $fine_gain $root] + 0.5)}]
      if {$cells > 0} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
          insert_buffer -net [get_nets $root] -buffer_cell $fine -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name clock_balance_awake -net_name clock_balance_awake_net
        }
        detailed_placement
        estimate_parasitics -placement
      }
      set after [awake_offsets $clock $iterms]
      utl::report [format "Clock trunk: %s trimmed with %d cells: %s %.1f -> %.1f ps, %s %.1f -> %.1f ps from the mean" \
        $root [expr {max(0, $cells)}] $slow [dict get $offsets $slow] [dict get $after $slow] $fast [dict get $offsets $fast] [dict get $after $fast]]
    }
  }
}
