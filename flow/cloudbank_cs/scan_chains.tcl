source flow/cloudbank_cs/geometry.tcl

# ROUGH PLACEMENT
# The pins are fixed, so the flow skips this global placement; the chains are
# ordered by location, so the cells are spread once here. The next step
# places them again from the centre.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) -skip_nesterov_place
}

# Net of a top port, created if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Moves an output port onto a new driver's net. A tie cell left without
# loads is removed.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $bterm disconnect
    release_tie $old
  }
  $bterm connect $net
}

proc release_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set sinks 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Reconnects one input pin of an instance. A tie cell left without loads is
# removed.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    release_tie $old
  }
  $iterm connect $net
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Whether a clock pin sees the clock ahead of the root gate u_root_gate
proc always_on {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_root_gate/* [$inst getName]]} {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return 0
}

# Source of a data pin through buffers and inverters: {port NAME},
# {flop INSTANCE}, or {logic} for anything else
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return logic
}

# TILE CHAINS
# Chain k of tile t enters on scan_in[10t+k] and leaves on scan_out[10t+k].
foreach tile [instances_of cs_tile] {
  set index [unit_index $tile u_tile]
  for {set chain 0} {$chain < 10} {incr chain} {
    set port [expr {10 * $index + $chain}]
    connect_pin $tile "scan_in\[$chain\]" [port_net "scan_in\[$port\]"]
    set out_net [[$tile findITerm "scan_out\[$chain\]"] getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "u_tile${index}_scan_out_$chain"]
      [$tile findITerm "scan_out\[$chain\]"] connect $out_net
    }
    drive_port "scan_out\[$port\]" $out_net
  }
}

# TOP FLOPS BY DOMAIN
# A synchronizer's first stage, whose data comes from a port without a
# budget or from the other domain, may not end a chain: its output would then
# reach a port as well as the second stage.
set flops {clk {} hclk {}}
set ::always_on_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk hclk}} {
    utl::error FLW 921 "[$inst getName] is clocked from '$domain', not clk or hclk"
  }
  dict lappend flops $domain $inst
  if {[always_on [$inst findITerm CLK]]} {
    dict set ::always_on_flops [$inst getName] 1
  }
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port" && $source in {rst_n hresetn}} {
    lappend first_stages $inst
  } elseif {$kind eq "flop" && [clock_root [$source findITerm CLK]] ne $domain} {
    lappend first_stages $inst
  }
}

# CHAIN ORDER
# Each domain is cut into columns of equal count, and each column is one
# chain from the south edge, where its scan input is, to the north edge. The
# always-on registers of a column come first, so that a chain crosses
# between the always-on branch and the gated tree once, since each crossing
# needs hold delay in shift.
proc order_chains {insts count} {
  set by_x [lsort -command compare_x $insts]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $by_x [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set first [lmap inst $column {expr {[dict exists $::always_on_flops [$inst getName]] ? $inst : [continue]}}]
    set rest [lmap inst $column {expr {[dict exists $::always_on_flops [$inst getName]] ? [continue] : $inst}}]
    lappend chains [concat [lsort -command compare_y $first] [lsort -command compare_y $rest]]
  }
  return $chains
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set chain_max $::env(TOP_SCAN_CHAIN_MAX)
set bus_flops [dict get $flops hclk]
set core_flops [dict get $flops clk]
if {[llength $bus_flops] > $chain_max} {
  utl::error FLW 922 "[llength $bus_flops] hclk flops need more than the one hclk chain, scan_in\[91\]"
}
set core_count [expr {$::env(TOP_SCAN_CHAINS) - 1}]
if {[llength $core_flops] > $core_count * $chain_max} {
  utl::error FLW 923 "[llength $core_flops] clk flops exceed $core_count chains of $chain_max"
}
set chains [concat [order_chains $core_flops $core_count] [list [lsort -command compare_y $bus_flops]]]

# STITCHING
set port 80
foreach chain $chains {
  # the last flop that is no synchronizer's first stage ends the chain
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {[lindex $chain $last] ni $first_stages} break
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  set previous [port_net "scan_in\[$port\]"]
  foreach flop $chain {
    connect_pin $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$port\]" $previous
  utl::report "Scan chain $port: [llength $chain] flops"
  incr port
}
