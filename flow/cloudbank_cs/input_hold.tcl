# INPUT HOLD DELAY
# Each stream data and TLAST input runs from its port buffer through an AND
# with TVALID (u_rxN/g_input[i].u_and/u_cell) to its beat register. The
# delay that its hold check needs goes between the AND and the register, so
# that it stays still while TVALID is low, and the nets ahead of the AND are
# dont_touch (global_place_post.tcl).
#
# Needs a timed session with the clock tree built, the SDC read after it and
# both corners loaded.

namespace eval input_hold {
  # The AND of each stream input
  proc gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^u_rx[0-9]+/g_input.*u_and/u_cell$} [$inst getName]]} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      utl::error FLW 950 "Input hold: no AND of a stream input (u_rx*/g_input*.u_and/u_cell)"
    }
    return $found
  }

  # The register input that an AND reaches through its delay cells, and the
  # number of those cells
  proc endpoint {gate} {
    set net [[$gate findITerm Y] getNet]
    set cells 0
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] != 1} {
        utl::error FLW 951 "Input hold: [$net getName] after [$gate getName] has [llength $loads] loads"
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set net [[$inst findITerm Y] getNet]
        incr cells
        continue
      }
      if {![$master isSequential]} {
        utl::error FLW 952 "Input hold: [$gate getName] reaches [$inst getName], no register"
      }
      return [list "[$inst getName]/[[$load getMTerm] getName]" $cells]
    }
  }

  # Worst slack into a pin, in ps
  proc slack {pin_name side corner} {
    set path [lindex [find_timing_paths -path_delay $side -to [list [sta::find_pin $pin_name]] -corner $corner] 0]
    return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
  }

  # Delay cells ahead of each beat register until its hold slack at both
  # corners reaches the margin, keeping setup_margin of setup slack at the
  # slow corner. Coarse cells take the nearest whole number of cells and fine
  # cells make up the rest. One cell of each kind on the shortest input first
  # measures its delay at both corners.
  proc place {coarse fine margin setup_margin max_cells} {
    set slow [lindex $::env(CORNERS) 0]
    set fast [lindex $::env(CORNERS) end]
    set ends [lmap gate [gates] {lindex [endpoint $gate] 0}]
    set count {}
    set worst_before 1e6
    foreach end $ends {
      set worst_before [expr {min($worst_before, [slack $end min $fast], [slack $end min $slow])}]
    }

    foreach cell [list $coarse $fine] {
      # DELAY OF ONE CELL
      set shortest ""
      set worst 1e6
      foreach end $ends {
        set hold [expr {min([slack $end min $fast], [slack $end min $slow])}]
        if {$hold < $worst} {
          set worst $hold
          set shortest $end
        }
      }
      if {$worst >= $margin} break
      set hold_fast [slack $shortest min $fast]
      set hold_slow [slack $shortest min $slow]
      add_cells $shortest $cell 1
      dict incr count $shortest
      detailed_placement
      estimate_parasitics -placement
      set delay_fast [expr {[slack $shortest min $fast] - $hold_fast}]
      set delay_slow [expr {[slack $shortest min $slow] - $hold_slow}]
      utl::report [format "Input hold: %s adds %.1f ps at %s and %.1f ps at %s" $cell $delay_fast $fast $delay_slow $slow]
      if {$delay_fast <= 0 || $delay_slow <= 0} {
        utl::error FLW 953 "Input hold: $cell adds no delay"
      }

      # ROUNDS
      for {set round 1} {$round <= 2} {incr round} {
        set added 0
        set blocked {}
        foreach end $ends {
          set hold_fast [slack $end min $fast]
          set hold_slow [slack $end min $slow]
          if {min($hold_fast, $hold_slow) >= $margin} continue
          set have [expr {[dict exists $count $end] ? [dict get $count $end] : 0}]
          set need [expr {max(($margin - $hold_fast) / $delay_fast, ($margin - $hold_slow) / $delay_slow)}]
          set cells [expr {$cell eq $coarse ? int($need + 0.5) : int(ceil($need))}]
          # the late delay at the slow corner carries 5% where the early one lost 5%
          set room [expr {int(floor(([slack $end max $slow] - $setup_margin) / ($delay_slow * 1.05 / 0.95)))}]
          set cells [expr {min($cells, $room, $max_cells - $have)}]
          if {$cells < 1} {
            lappend blocked $end
            continue
          }
          add_cells $end $cell $cells
          dict incr count $end $cells
          incr added $cells
        }
        if {!$added} break
        detailed_placement
        estimate_parasitics -placement
        utl::report "Input hold: $cell, round $round, $added cells"
      }
    }

    # every cell between an AND and its register, the flow's own included
    set cells 0
    set worst_fast 1e6
    set worst_slow 1e6
    set worst_setup 1e6
    set short {}
    foreach gate [gates] {
      lassign [endpoint $gate] end chain
      incr cells $chain
      set worst_fast [expr {min($worst_fast, [slack $end min $fast])}]
      set worst_slow [expr {min($worst_slow, [slack $end min $slow])}]
      set worst_setup [expr {min($worst_setup, [slack $end max $slow])}]
      if {min([slack $end min $fast], [slack $end min $slow]) < $margin} {
        lappend short $end
      }
    }
    utl::report [format "Input hold: %d inputs, %d delay cells, hold %.1f ps at %s and %.1f ps at %s (worst %.1f ps before), setup %.1f ps at %s, %d inputs under the margin" \
      [llength $ends] $cells $worst_fast $fast $worst_slow $slow $worst_before $worst_setup $slow [llength $short]]
    foreach end [lrange $short 0 4] {
      utl::report [format "Input hold: %s, hold %.1f ps at %s and %.1f ps at %s, setup %.1f ps at %s" $end \
        [slack $end min $fast] $fast [slack $end min $slow] $slow [slack $end max $slow] $slow]
    }
    return $cells
  }

  # Delay cells in a chain ahead of a register input, midway between the
  # register and the driver of its input, so that the placer need not move
  # the register off its clock leaf to make room
  proc add_cells {end cell cells} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set register [$block findInst [file dirname $end]]
    lassign [$register getLocation] register_x register_y
    set driver [[[$register findITerm [file tail $end]] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {($register_x + $driver_x) / 2}]
    set y [expr {($register_y + $driver_y) / 2}]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -load_pins [list [sta::find_pin $end]] -buffer_cell $cell -buffer_name input_hold \
        -net_name input_hold_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
    }
  }
}
