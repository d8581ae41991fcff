source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# SDC MATCHES
# Each query in the committed SDC, read here as the flow reads it, must find
# something; OpenSTA itself only warns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set found [COMMAND_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unchecked $command
}

# The flow's own logs, for what the stages read.
foreach log [env_var_or_empty CHECK_LOGS] {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {\[WARNING STA-[0-9]+\] ((port|pin|instance|net|clock|cell|lib cell|library) '.*' not found|no valid objects)} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $handle
}

# CONSTRAINED ENDPOINTS
# CHECK_UNCONSTRAINED_ALLOW lists endpoints, as glob patterns, that the SDC
# leaves unconstrained on purpose: an endpoint whose every path the SDC
# declares false counts as unconstrained. Each listed endpoint must match;
# any other, an unparsed line, or a count that disagrees with the list fails.
if {[env_var_equals CHECK_UNCONSTRAINED 1]} {
  estimate_parasitics -placement
  set allowed_patterns {}
  if {[env_var_exists_and_non_empty CHECK_UNCONSTRAINED_ALLOW]} {
    set allowed_patterns $::env(CHECK_UNCONSTRAINED_ALLOW)
  }
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set lines [split $text "\n"]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "Warning:*" $line]} continue
    if {[llength $allowed_patterns] && [regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
      set listed 0
      set allowed 0
      while {$i + 1 < [llength $lines] && [regexp {^\s+(\S+)\s*$} [lindex $lines [expr {$i + 1}]] -> endpoint]} {
        incr i
        incr listed
        set match 0
        foreach pattern $allowed_patterns {
          if {[string match $pattern $endpoint]} { set match 1; break }
        }
        if {$match} {
          incr allowed
        } else {
          fail "check_setup: unconstrained endpoint $endpoint"
        }
      }
      if {$listed != $count} {
        fail "check_setup: $count unconstrained endpoints announced, $listed listed"
      }
      puts "check_setup: $allowed of $count unconstrained endpoints match CHECK_UNCONSTRAINED_ALLOW ($allowed_patterns)"
      continue
    }
    fail "check_setup: [string trim $line]"
  }
  puts $text
}

# MACROS
# Placed, fixed, inside the core, on the manufacturing grid, apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not placed and fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr open_supplies] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {$failures} {
  puts "Flow check: $failures failures"
  exit 1
}
puts "Flow check: passed"
