# HOLD ON SHARED ENDPOINTS
# repair_timing buffers a hold miss on the net into its endpoint, which also
# delays the slow paths into that pin. On the SRAM inputs of the top a mux
# joins a short path (the address or data register) and a long one (the
# write select, fanned out to 64 muxes), and hold repair stopped at -39 ps
# at FF to keep setup (RSZ-0064). Here the buffers go on the input nearest
# the endpoint, along the short path, whose setup slack through it covers
# their delay at SS.

namespace eval mend_hold {
  proc worst_min_path {pin corner} {
    if {$pin eq "NULL" || $pin eq ""} {
      return ""
    }
    return [lindex [find_timing_paths -path_delay min -to [list $pin] -corner $corner -group_path_count 1] 0]
  }

  # setup slack through a pin at the slow corner, in ps
  proc setup_through {pin corner} {
    if {$pin eq "NULL" || $pin eq ""} {
      return -1e6
    }
    set path [lindex [find_timing_paths -path_delay max -through [list $pin] -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      return 1e6
    }
    return [expr {[get_property $path slack] }]
  }

  # The input pins along a path, the endpoint's side first
  proc path_inputs {path_end} {
    set found {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set found [linsert $found 0 [get_full_name $pin]]
      }
    }
    return $found
  }

  # setup_extra: setup slack, in ps, kept beyond the buffers' own delay;
  # from: only endpoints of paths from these pins or ports; step: the hold,
  # in ps, that one buffer gives at the corner of the hold check; own_input:
  # the endpoint's own pin is tried first, for an endpoint that has a net
  # of its own behind a shared driver
  proc run {fast slow cell margin max_cells {setup_extra 10} {from {}} {step 12.0} {own_input 0}} {
    # names first: path objects do not outlive a change to the netlist
    set endpoints {}
    set start {}
    if {[llength $from] > 0} {
      set start [list -from $from]
    }
    foreach path_end [find_timing_paths {*}$start -path_delay min -corner $fast -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_property $path_end endpoint]
      if {![get_property $endpoint is_port]} {
        lappend endpoints [get_full_name $endpoint]
      }
    }

    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set mended 0
    set left 0
    foreach endpoint_name $endpoints {
      set cells 0
      for {set round 0} {$round < 3 && $cells < $max_cells} {incr round} {
        set path [worst_min_path [sta::find_pin $endpoint_name] $fast]
        if {$path eq ""} break
        set hold [get_property $path slack]
        if {$hold >= $margin} break
        # a BUFx2 gives about 12 ps at FF and costs up to 40 ps at SS; the
        # buffers go on the input nearest the endpoint whose setup slack
        # covers them all
        set count [expr {min($max_cells - $cells, int(ceil(($margin - $hold) / $step)))}]
        set budget [expr {40.0 * $count + $setup_extra}]
        set load ""
        set candidates [path_inputs $path]
        if {$own_input} {
          set candidates [linsert $candidates 0 $endpoint_name]
        }
        foreach pin_name $candidates {
          # no delay on a dont_touch net, such as a stream input's ahead of its AND
          set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
          if {$net ne "NULL" && [$net isDoNotTouch]} continue
          if {[setup_through [sta::find_pin $pin_name] $slow] >= $budget} {
            set load $pin_name
            break
          }
        }
        if {$load eq ""} break
        set pin [sta::find_pin $load]
        set inst [$block findInst [get_full_name [$pin instance]]]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -load_pins [list [sta::find_pin $load]] -buffer_cell $cell -buffer_name hold_mend \
            -net_name hold_mend_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
        }
        incr cells $count
      }
      incr mended $cells
      set path [worst_min_path [sta::find_pin $endpoint_name] $fast]
      if {$path ne "" && [get_property $path slack] < 0} {
        incr left
      }
    }
    utl::report "Hold mend: [llength $endpoints] endpoints within the margin, $mended buffers on inputs that only paths with setup to spare pass, $left endpoints still short"
    return $mended
  }
}
