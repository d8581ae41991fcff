namespace eval scan {}

proc scan::buffer_master {} {
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 923 "Scan buffer $::env(SCAN_BUFFER) is not in the libraries"
  }
  return $master
}

proc scan::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan::new_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [buffer_master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Inside the core, level with the pin.
proc scan::port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# A bus port's bit as a plain name: SPEF readers take scan_in[3]_scan for a
# bit of a bus and leave its pins without parasitics.
proc scan::plain_name {port} {
  return [string map {[ _ ] {}} $port]
}

# The net that a scan input drives inside the block, behind a port buffer.
proc scan::input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [new_buffer [plain_name $port]_buffer {*}[port_location $bterm]]
  set inner [odb::dbNet_create $block [plain_name $port]_scan]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drives a scan output from the given net, through a port buffer.
proc scan::drive_output {port source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set buffer ""
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[is_buffer $inst] && $buffer eq ""} {
      set buffer $inst
      continue
    }
    # a tie cell that held the output low in the RTL
    $driver disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {$buffer eq ""} {
    set buffer [new_buffer [plain_name $port]_buffer {*}[port_location $bterm]]
    [$buffer findITerm Y] connect $net
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $source
  if {$old ne "NULL" && $old ne $source} {
    remove_dead_driver $old
  }
}

# Removes a net, and the tie cell on it, once nothing reads it.
proc scan::remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The port or pin at the root of a clock pin's net, through buffers,
# inverters and clock gates.
proc scan::clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
  return ""
}

# Orders flops in a serpentine over lanes of the given size, south to north.
proc scan::serpentine {flops lane} {
  set ordered {}
  set sorted [lsort -integer -index 2 $flops]
  set east 1
  for {set start 0} {$start < [llength $sorted]} {incr start $lane} {
    set slice [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $lane - 1}]]]
    if {!$east} {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
    set east [expr {!$east}]
  }
  return $ordered
}

# STITCH
# Splits each clock domain's flops into chains of equal length, by height, and
# links each chain in a serpentine from west to east and back.
proc scan::stitch {chains limit} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {[dict size $domains] > $chains} {
    utl::error FLW 920 "[dict size $domains] clock domains need more than $chains chains"
  }

  set chain 0
  set left $chains
  set remaining $total
  dict for {root flops} $domains {
    set share [expr {max(1, min($left - ([dict size $domains] - 1), round($chains * [llength $flops] / double($total))))}]
    if {[llength $flops] == $remaining} {
      set share $left
    }
    set length [expr {int(ceil([llength $flops] / double($share)))}]
    if {$length > $limit} {
      utl::error FLW 921 "Domain $root needs chains of $length flops, over $limit"
    }
    set by_height [lsort -integer -index 2 $flops]
    for {set part 0} {$part < $share} {incr part} {
      set members [lrange $by_height [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
      if {![llength $members]} continue
      link_chain $chain [serpentine $members 48]
      utl::report "Scan chain $chain: [llength $members] flops on $root"
      incr chain
    }
    incr left -$share
    incr remaining -[llength $flops]
  }
  if {$chain != $chains} {
    utl::error FLW 922 "Stitched $chain chains, $chains are needed"
  }
}

# SDFH has only QN, so every link inverts the shifted data.
proc scan::link_chain {index members} {
  set previous [input_net "scan_in\[$index\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_output "scan_out\[$index\]" $previous
}
