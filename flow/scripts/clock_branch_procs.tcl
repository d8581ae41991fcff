# Procedures shared by the clock branch report and the branch balancing.
# They need a timed session with the clock propagated and the sign-off SDC
# helpers loaded (the SDC sources them).

namespace eval clock_branches {
  variable branch_of_net {}
  # With several corners loaded, the corner to measure; empty for the only one.
  variable corner ""
  # Where set, nets that root a branch of their own, whatever drives them
  # (the top's region and gate roots and gated nets).
  variable roots {}

  proc at_corner {corners} {
    variable corner
    if {$corner ne "" && [dict exists $corners $corner]} {
      return [dict get $corners $corner]
    }
    if {$corner ne ""} {
      error "clock_branches: no arrival at corner $corner (have [dict keys $corners])"
    }
    return [lindex [dict values $corners] 0]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # The clock gate that feeds a register's clock pin, through the tree's
  # buffers and inverters, or the clock port where no gate stands between.
  proc branch_of_iterm {iterm} {
    variable branch_of_net
    variable roots
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[dict exists $branch_of_net $name]} {
        set branch [dict get $branch_of_net $name]
        break
      }
      if {[dict exists $roots $name]} {
        set branch $name
        break
      }
      lappend seen $name
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set branch "[expr {[llength $bterms] ? [[lindex $bterms 0] getName] : $name}] (no gate)"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set branch [$inst getName]
        break
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set branch "[$inst getName] ($master)"
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set branch "[$inst getName] ($master)"
        break
      }
      set net [$input getNet]
      set branch "[$inst getName] (open input)"
    }
    foreach name $seen {
      dict set branch_of_net $name $branch
    }
    return $branch
  }

  proc reset_cache {} {
    variable branch_of_net
    set branch_of_net {}
  }

  # {instance_name ps}: the clock arrival at each register of the clock
  # (midway between early and late), macros left out.
  proc register_times {clock} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
      return {}
    }
    set found {}
    dict for {pin corners} [dict get $all $clock] {
      set seconds [at_corner $corners]
      dict set found [sta::get_full_name [$pin instance]] [list $pin [expr {$seconds * 1e12}]]
    }
    return $found
  }

  # {branch {ps ...}}
  proc register_branches {clock} {
    set block [ord::get_db_block]
    set branches {}
    dict for {name entry} [register_times $clock] {
      lassign $entry pin time
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend branches [branch_of_iterm $iterm] $time
    }
    return [dict map {branch times} $branches {lsort -real $times}]
  }

  # The arrival at a clock gate's output, in ps, or empty for the port's branch.
  proc gate_arrival {branch clock} {
    if {[string match "* (*" $branch]} {
      return ""
    }
    sta::worst_slack_cmd max
    set pin [sta::find_pin "$branch/GCLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
      return ""
    }
    return [expr {[at_corner [dict get $times $clock]] * 1e12}]
  }

  # {instance {master ps}} for every macro's clock pin on the clock
  proc macro_pins {clock} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set pin [sta::find_pin "[$inst getName]/clk"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times $clock]} continue
      dict set found [$inst getName] [list [$master getName] \
        [expr {[at_corner [dict get $times $clock]] * 1e12}]]
    }
    return [dict map {name entry} $found {set entry}]
  }

  # Instances that start or end a timed path through the given pins.
  proc path_registers {side pins} {
    set names {}
    if {![llength $pins]} {
      return {}
    }
    set point [expr {$side eq "from" ? "endpoint" : "startpoint"}]
    foreach path_end [find_timing_paths -$side $pins -path_delay max -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path_end $point]
      if {[$pin is_top_level_port]} continue
      lappend names [sta::get_full_name [$pin instance]]
    }
    return [lsort -unique $names]
  }

  # The arrival at registers on a path from a data input or to an output.
  proc port_register_times {clock} {
    set times [register_times $clock]
    set names [concat [path_registers from [all_inputs -no_clocks]] [path_registers to [all_outputs]]]
    set found {}
    foreach name [lsort -unique $names] {
      if {[dict exists $times $name]} {
        lappend found [lindex [dict get $times $name] 1]
      }
    }
    return $found
  }

  # The top's registers with a path into or out of a macro instance.
  proc talking_register_times {inst_name clock} {
    variable times_cache
    if {![info exists times_cache]} {
      set times_cache [register_times $clock]
    }
    set inst [sta::find_instance $inst_name]
    set inputs {}
    set outputs {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin port_name] in {clk scan_en test_mode rst_n}} continue
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
    $pins finish
    set names [concat [path_registers to $inputs] [path_registers from $outputs]]
    set found {}
    foreach name [lsort -unique $names] {
      if {$name eq $inst_name} continue
      if {[dict exists $times_cache $name]} {
        lappend found [lindex [dict get $times_cache $name] 1]
      }
    }
    return $found
  }

  # The smallest min_clock_tree_path and the largest max_clock_tree_path of a
  # block's Liberty view, in ps.
  proc view_insertion {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set low {}
    set high {}
    foreach {match kind body} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;([^\}]*\}[^\}]*\})} $text] {
      foreach {all value} [regexp -all -inline {values\("([-0-9.]+)"\)} $body] {
        lappend [expr {$kind eq "min" ? "low" : "high"}] $value
      }
    }
    if {![llength $low] || ![llength $high]} {
      error "view_insertion: no clock tree path in $lib_file"
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
}
