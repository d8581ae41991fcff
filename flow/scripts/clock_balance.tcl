# BALANCING THE GATED BRANCHES
# The tree builder does not balance the gates' branches against each other,
# so each branch is brought to one target, the latest branch's mean arrival
# less the tolerance, by buffers between the gate's output and its tree. The
# added delay then stops with the gate in idle cycles. Nothing is added ahead
# of a gate or on the ungated branch.
#
# Needs a timed session with the clock propagated and clock_branch_procs.tcl.

namespace eval clock_balance {
  # Without targets: "latest" brings every gate's branch to the latest
  # branch's mean less the tolerance; "mean" only raises branches more than
  # the tolerance below the mean arrival over all registers, against which
  # the port budgets count. The ECO stage uses "mean": it measures its new
  # buffers without wires, so they come out later once routed, and "latest"
  # would ratchet the gated branches away from the ungated enable registers.
  variable target_rule latest

  # {branch {ps ...}}, with parasitics estimated again for new nets
  proc measure {clock} {
    clock_branches::reset_cache
    return [clock_branches::register_branches $clock]
  }

  # Setup and hold that the shifts predict, on the worst paths before any
  # change: a later capture adds to setup slack and takes from hold.
  proc predict {shift_of_branch default_shift} {
    set block [ord::get_db_block]
    set result {}
    foreach {side sign} {max 1 min -1} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $side -group_path_count 3000 -endpoint_path_count 3] {
        set shifts {}
        foreach point {startpoint endpoint} {
          set pin [get_property $path_end $point]
          set shift $default_shift
          if {![$pin is_top_level_port]} {
            set inst [$block findInst [sta::get_full_name [$pin instance]]]
            set clock_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
            if {$clock_pin ne "NULL"} {
              set branch [clock_branches::branch_of_iterm $clock_pin]
              set shift [expr {[dict exists $shift_of_branch $branch] ? [dict get $shift_of_branch $branch] : 0.0}]
            }
          }
          lappend shifts $shift
        }
        lassign $shifts launch capture
        set slack [expr {[get_property $path_end slack] + $sign * ($capture - $launch)}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend result $worst
    }
    return $result
  }

  # Without targets, every gate's branch is brought to the latest branch's
  # mean less the tolerance. With targets ({branch ps}), each named branch is
  # brought to its own. The buffers go on the branch's root net, at its
  # driver: a gate's output, or a root buffer of the top's trunk.
  proc run {clock tolerance cell max_cells reestimate {targets {}} {step 18.0}} {
    set block [ord::get_db_block]
    set branches [measure $clock]
    set means [dict map {branch times} $branches {clock_branches::mean $times}]
    if {![dict size $targets]} {
      variable target_rule
      if {$target_rule eq "latest"} {
        set common [expr {[tcl::mathfunc::max {*}[dict values $means]] - $tolerance}]
      } elseif {$target_rule eq "mean"} {
        set every {}
        dict for {branch times} $branches { lappend every {*}$times }
        set common [clock_branches::mean $every]
      } else {
        error "clock_balance: target rule '$target_rule', latest or mean"
      }
      dict for {branch mean} $means {
        if {![string match "* (*" $branch]} {
          dict set targets $branch $common
        }
      }
    }
    set shifts {}
    dict for {branch target} $targets {
      if {![dict exists $means $branch]} {
        utl::warn FLW 940 "Clock balance: $branch clocks no register"
        continue
      }
      set mean [dict get $means $branch]
      if {$mean < $target - $tolerance} {
        dict set shifts $branch [expr {$target - $mean}]
      }
    }
    set all {}
    dict for {branch times} $branches { lappend all {*}$times }
    set weighted 0.0
    dict for {branch shift} $shifts {
      set weighted [expr {$weighted + $shift * [llength [dict get $branches $branch]]}]
    }
    lassign [predict $shifts [expr {$weighted / [llength $all]}]] setup hold
    utl::report [format "Clock balance: %d of %d branches early by more than %.1f ps; slack the shifts predict on the worst paths: setup %.1f ps, hold %.1f ps" \
      [dict size $shifts] [dict size $branches] $tolerance $setup $hold]

    set added 0
    set count {}
    for {set round 1} {$round <= 6} {incr round} {
      set changed 0
      dict for {branch target} $targets {
        if {![dict exists $means $branch]} continue
        set mean [dict get $means $branch]
        if {$mean >= $target - $tolerance} continue
        set have [expr {[dict exists $count $branch] ? [dict get $count $branch] : 0}]
        # about half the gap in the first rounds, one cell at a time near the end
        set cells [expr {max(1, int(($target - $mean) / $step / 2))}]
        set cells [expr {min($cells, $max_cells - $have)}]
        if {$cells <= 0} continue
        set root [root_net $branch]
        lassign [load_centre $root] x y
        set units [expr {double([$block getDefUnits])}]
        for {set i 0} {$i < $cells} {incr i} {
          insert_buffer -net [get_nets [$root getName]] -buffer_cell $cell \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name clock_balance -net_name clock_balance_net
        }
        dict incr count $branch $cells
        incr added $cells
        set changed 1
      }
      if {!$changed} break
      if {$reestimate} {
        estimate_parasitics -placement
      }
      set means [dict map {branch times} [measure $clock] {clock_branches::mean $times}]
    }
    dict for {branch mean} $means {
      set cells [expr {[dict exists $count $branch] ? [dict get $count $branch] : 0}]
      set target [expr {[dict exists $targets $branch] ? [format "%.1f" [dict get $targets $branch]] : "--"}]
      utl::report [format "Clock balance: %-40s %7.1f ps, target %6s, %d buffers below its root" $branch $mean $target $cells]
    }
    utl::report "Clock balance: $added buffers added"
    return $added
  }

  # The buffers stand at the branch's first tree buffers rather than at the
  # gate: on the tile, 39 of them beside the 21 gates at the clock pin left
  # global routing too congested to finish.
  proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      return [[[$net getFirstOutput] getInst] getLocation]
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }

  # The net at the top of a branch: a gate's output or a named root.
  proc root_net {branch} {
    set block [ord::get_db_block]
    set net [$block findNet $branch]
    if {$net ne "NULL"} {
      return $net
    }
    return [[[$block findInst $branch] findITerm GCLK] getNet]
  }
}
