source $::env(SCRIPTS_DIR)/load.tcl

# PLAIN NAMES
# Cells and nets named after a bit of a bus port, such as scan_in[3]_scan,
# are read by SPEF readers as bus bits and lose their parasitics, and a net
# that shares its name with a cell stops the gate-level netlist's reader.
# Such names are mended here where the session reads the SDC first.
proc plain_names {block} {
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^(\w+)\[([0-9]+)\](_\w+)$} [$object getName] -> base bit rest]} {
      $object rename ${base}_${bit}${rest}
      incr renamed
    }
  }
  set cell_names [dict create]
  foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
  }
  foreach net [$block getNets] {
    if {[dict exists $cell_names [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  utl::report "ECO: $renamed cells and nets renamed"
  return $renamed
}

# EXTRACTED PARASITICS
# The flow's SPEF of the routed layout, read for each corner, so that repair
# sees the slack that sign-off sees.
if {[env_var_equals ECO_SIGNOFF_VIEW 1]} {
  # ECO_SIGNOFF_VIEW: the session reads the design as sign-off reads it.
  # The SDC's port budgets count from the register nearest the mean clock
  # arrival, chosen when the SDC is read (at_mean_arrival), so the SDC of
  # ECO_SDC_FILE alone is read after the parasitics, and each bound counts
  # from the register that sign-off's session of its corner chooses
  # (port_reference.tcl).
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    log_cmd source $::env(LAYER_PARASITICS_FILE)
  } else {
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
  }
  # A misread name leaves its net without parasitics, and extraction in this
  # session is no way round (it rewrites the routed wires), so the scripts
  # that create cells and nets name them plainly and the session stops here
  # on any name that the reader would misread.
  set block [ord::get_db_block]
  set renamed [plain_names $block]
  if {$renamed} {
    error "ECO: $renamed cells and nets have names that the SPEF reader misreads; the script that created them must name them plainly"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ::clock_tree_built 1
  source $::env(PORT_REFERENCE_TCL)
  read_sdc $::env(ECO_SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# RSZ-0074: in a routed design repair builds a net's buffer tree from the
# session's global route, and stops where that route does not reach all of
# the net's loads. The round then repairs again with sizing and
# threshold-voltage swaps only, which build no trees and change no net's pins.
proc guarded_repair {args} {
  utl::teeStringBegin
  set failed [catch {repair_timing_helper {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return 0
  }
  if {[string first {RSZ-0074]} $text] < 0} {
    error $message
  }
  utl::report "ECO: repair stopped on RSZ-0074; it runs again with sizing and threshold-voltage swaps only"
  repair_timing_helper {*}$args -skip_buffering -skip_gate_cloning -skip_buffer_removal
  return 1
}

proc worst_slacks {} {
  set found {}
  foreach side {max min} {
    lappend found [sta::worst_slack_cmd $side]
  }
  return $found
}

# names mended here unless the session's reading did it
if {![info exists renamed]} {
  set block [ord::get_db_block]
  set renamed [plain_names $block]
}

# CELLS AND CONNECTIONS BEFORE THE CHANGES
# Repair also changes nets without touching a cell on them (a buffer
# removed, pins swapped, loads split): every net whose pins differ
# afterwards is routed again as well.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# The routed design's own figures, before the stage changes anything
lassign [worst_slacks] setup_before hold_before
set slew_misses [sta::max_slew_violation_count]
utl::report [format "ECO before: setup %.1f ps, hold %.1f ps, %d slew misses" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}] $slew_misses]

# CLOCK BRANCHES
# Where the flow asks for it, the gated branches are balanced on the
# extracted wires (flow/scripts/clock_balance.tcl) before any repair.
set balanced 0
if {[env_var_equals ECO_BALANCE_CLOCK 1]} {
  source $::env(CLOCK_BRANCH_PROCS)
  source $::env(CLOCK_BALANCE_TCL)
  set clock_branches::corner [lindex $::env(CORNERS) 0]
  if {[env_var_exists_and_non_empty CLOCK_BALANCE_ECO_TARGET]} {
    set clock_balance::target_rule $::env(CLOCK_BALANCE_ECO_TARGET)
  }
  # the top's roots and targets come from its clock trunk
  set targets {}
  if {[env_var_exists_and_non_empty TOP_CLOCK_TRUNK_TCL]} {
    source $::env(TOP_CLOCK_TRUNK_TCL)
    set targets [clock_trunk::targets clk $::env(TOP_TILE_SLOW_LIB)]
  }
  global_route -start_incremental
  set balanced [clock_balance::run clk $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELL) \
    $::env(CLOCK_BALANCE_MAX) 0 $targets]
  if {$balanced} {
    remove_fillers
  }
}

# SRAM CLOCK PINS
# Where a leaf with an SRAM on it passes more than ECO_CLOCK_PIN_SLEW ps at
# the slow corner, each SRAM on it gets a buffer of its own, fed from the
# net above that leaf and placed at the SRAM's clock pin, so that the SRAM
# sees the same depth of tree without the leaf's slew. The top's tree stage
# already gives each SRAM its own driver, and then nothing is found here.
# Fill cells go first so that new and resized cells find room.
if {!$balanced} {
  remove_fillers
  global_route -start_incremental
}
set sram_buffers 0
if {[env_var_exists_and_non_empty ECO_SRAM_CLOCK_CELL]} {
  set units [expr {double([$block getDefUnits])}]
  set cell_master [[ord::get_db] findMaster $::env(ECO_SRAM_CLOCK_CELL)]
  set slow_leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set iterm [$inst findITerm clk]
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} continue
    set worst 0
    foreach sink [$leaf getITerms] {
      if {[$sink isOutputSignal]} continue
      set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $::env(ECO_CLOCK_PIN_SLEW)} {
      dict lappend slow_leaves [$leaf getName] $iterm
      utl::report [format "ECO: %s/clk on %s, whose clock pins see %.1f ps" [$inst getName] [$leaf getName] $worst]
    }
  }
  dict for {leaf_name iterms} $slow_leaves {
    set leaf [$block findNet $leaf_name]
    set driver [[$leaf getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    foreach iterm $iterms {
      set sram [$iterm getInst]
      set name "[string map {/ _} [$sram getName]]_clk_buf"
      set buffer [odb::dbInst_create $block $cell_master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      $net setSigType CLOCK
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $above
      [$buffer findITerm Y] connect $net
      lassign [$iterm getAvgXY] ok pin_x pin_y
      # beside the pin, outside the macro; the placer legalises it
      set bbox [$sram getBBox]
      set x [expr {$pin_x < ([$bbox xMin] + [$bbox xMax]) / 2 ? [$bbox xMin] - int(3 * $units) : [$bbox xMax] + int(1 * $units)}]
      $buffer setLocation $x $pin_y
      $buffer setPlacementStatus PLACED
      incr sram_buffers
    }
  }
  utl::report "ECO: $sram_buffers SRAM clock buffers"
  if {$sram_buffers} {
    global_connect
  }
}

# With ECO_SIGNOFF_VIEW the round repairs wherever a slack is under the
# margin that repair works to (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN), not
# only where it is negative, since sign-off can read a few ps less.
set setup_floor 0
set hold_floor 0
if {[env_var_equals ECO_SIGNOFF_VIEW 1]} {
  if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
    set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
  }
  if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
    set hold_floor [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
  }
}
if {$setup_before >= $setup_floor && $hold_before >= $hold_floor && !$slew_misses && !$balanced && !$sram_buffers} {
  if {!$renamed} {
    utl::report "ECO: nothing to repair, the routed database stands"
    exit
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
# Slew first, then setup and hold at both corners, on the extracted wires.
# ECO_SLEW_MARGIN: sign-off's extraction reads more slew than this session,
# so slew is repaired with a margin.
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
}
# ECO_DONT_USE: cells that no repair of this stage may insert or size to,
# so that setup repair can size slow HB cells left by earlier repairs to
# buffers.
if {[env_var_exists_and_non_empty ECO_DONT_USE]} {
  set barred [get_lib_cells $::env(ECO_DONT_USE)]
  utl::report "ECO: repair without [llength $barred] library cells ($::env(ECO_DONT_USE))"
  set_dont_use $barred
}
repair_design_helper
# ECO_SKIP_PIN_SWAP: setup repair without pin swaps. A pin swap reconnects
# the nets at the cell's inputs, which then have no extracted wires in this
# session, so its gain is read on wires of zero length. A VT swap or resize
# keeps the wires. (The flow's own SKIP_PIN_SWAP does not reach this session
# from the command line.)
if {[env_var_equals ECO_SKIP_PIN_SWAP 1]} {
  set ::env(SKIP_PIN_SWAP) 1
  utl::report "ECO: setup repair without pin swaps"
}
# ECO_HOLD_SETUP_MARGIN: the cells that this session adds have no extracted
# wires until the round has been routed, so their delay at SS is read short.
# Where the margin is set, setup is repaired first, and hold repair then
# keeps this much setup slack on every path that it delays (mend_hold.tcl
# likewise). The HB delay cells are barred (ECO_DONT_USE), since a slow cell
# with a weak drive gains the most delay from the wires that it will get.
set hold_setup_margin 0
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
  set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  guarded_repair -setup
  # The hold mend goes first: its buffers sit at the endpoint's own input,
  # on the short path, where their new wires are short, while repair_timing
  # would put them on a shared net such as a TREADY port's, ahead of the 64
  # data registers' enables as well.
  if {[env_var_exists_and_non_empty MEND_HOLD_TCL]} {
    source $::env(MEND_HOLD_TCL)
    mend_hold::run [lindex $::env(CORNERS) end] [lindex $::env(CORNERS) 0] $::env(MEND_HOLD_CELL) \
      $::env(HOLD_SLACK_MARGIN) 12 $hold_setup_margin
  }
  set setup_margin_saved [env_var_or_empty SETUP_SLACK_MARGIN]
  set ::env(SETUP_SLACK_MARGIN) $hold_setup_margin
  guarded_repair -hold
  set ::env(SETUP_SLACK_MARGIN) $setup_margin_saved
} else {
  guarded_repair
}
# hold misses where a short and a long path share an endpoint (mend_hold.tcl)
if {[env_var_exists_and_non_empty MEND_HOLD_TCL]} {
  source $::env(MEND_HOLD_TCL)
  mend_hold::run [lindex $::env(CORNERS) end] [lindex $::env(CORNERS) 0] $::env(MEND_HOLD_CELL) \
    $::env(HOLD_SLACK_MARGIN) 12 [expr {max(10, $hold_setup_margin)}]
}
lassign [worst_slacks] setup_after hold_after
utl::report [format "ECO after repair, new wires unextracted: setup %.1f ps, hold %.1f ps, %d slew misses" \
  [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] [sta::max_slew_violation_count]]
# Only new and resized cells move: the cells that stand as they were are
# locked while the placer legalises, since a free placer shifts many cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires; the
# router then mends those nets only.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
set by_cells [dict size $changed]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set changed $name $net
}
utl::report "ECO: [dict size $changed] nets to route again, [expr {[dict size $changed] - $by_cells}] of them for their pins alone"
# ECO_ROUTE_ALL: every signal net loses its wires and is routed again along
# its global route, for a routed database whose touched nets alone do not
# route clean. ECO_ROUTE_ALL_NETS: so also for a round that changes more
# nets than this, since the router then cannot fit the new wires among the
# kept ones.
set ::routed_all 0
if {[env_var_equals ECO_ROUTE_ALL 1] || ([env_var_exists_and_non_empty ECO_ROUTE_ALL_NETS]
    && [dict size $changed] > $::env(ECO_ROUTE_ALL_NETS))} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
  set ::routed_all 1
  utl::report "ECO: every signal net is routed again along its guides"
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The tree builder gives every clock net a non-default rule of double
# spacing. Read back from a routed database, the access vias of those nets
# count against it, beside the cells' own M1 pins and the rails, and the
# ECO's router does not converge, so the rule, which only guided the first
# route, is taken off.
set rules_off 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_off
  }
}
utl::report "ECO: non-default rule taken off $rules_off clock nets"
global_route -end_incremental
set end_iter 64
if {[env_var_exists_and_non_empty ECO_DROUTE_END_ITER]} {
  set end_iter $::env(ECO_DROUTE_END_ITER)
}
# The violations are written after each round, so that a round that does
# not converge can be read while it runs. The router can stop with DRT-1231
# on a pin of a net that the round did not touch, whose kept wires leave the
# pin no access point beside the new cells: that net's wires go as well and
# the route runs again, up to three times. A fourth such stop, or a route
# that ends with violations, clears every signal net's wires and routes the
# whole block again along its guides; violations left after that stop the
# stage.
proc destroy_all_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  set ::routed_all 1
  return $count
}
proc eco_detailed_route {end_iter} {
  set block [ord::get_db_block]
  set retries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $end_iter -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
      if {![llength $counts]} {
        error "ECO: the router's log gives no violation count"
      }
      set violations [lindex $counts end]
      if {$violations == 0} {
        return
      }
      if {$::routed_all} {
        error "ECO: $violations routing violations remain after the whole block was routed again"
      }
      set count [destroy_all_wires $block]
      utl::report "ECO: the route ended with $violations violations; the wires of all $count routed signal nets go and the block is routed again along its guides"
      continue
    }
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $text]]
    if {![llength $pins] || $::routed_all} {
      error $message
    }
    if {$retries == 3} {
      set count [destroy_all_wires $block]
      utl::report "ECO: detailed route stopped on DRT-1231 a fourth time; the wires of all $count routed signal nets go and the block is routed again along its guides"
      continue
    }
    incr retries
    set nets {}
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin_name
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      # the router prints the database's name, brackets escaped as it holds them
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "ECO: DRT-1231 names pin $pin_name, whose cell the block does not hold"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "ECO: DRT-1231 on pin $pin_name, which has no signal net"
      }
      dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::report "ECO: detailed route stopped on DRT-1231 at [llength $pins] pins; the wires of their [dict size $nets] nets ([join [dict keys $nets] {, }]) go too and the route runs again"
  }
}
eco_detailed_route $end_iter

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final report and the GDS start again from here.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
