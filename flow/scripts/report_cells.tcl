read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cells 0
set flops 0
set gates 0
set area 0.0
array set by_vt {L 0 R 0 SL 0 other 0}
array set by_kind {macros 0 logic 0 flops 0 clock_gates 0 clock_tree 0 hold_buffers 0 repair_buffers 0 port_buffers 0 scan_buffers 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # physical cells
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match ICG* $name]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
  }

  # Kinds by the names that OpenROAD and the scan stitcher give new cells
  set leaf [lindex [split [$inst getName] /] end]
  if {[$master isBlock]} {
    incr by_kind(macros)
  } elseif {[string match ICG* $name]} {
    incr by_kind(clock_gates)
  } elseif {[$master isSequential]} {
    incr by_kind(flops)
  } elseif {[regexp {^(clkbuf_|clkinv_|delaybuf_|clkload[0-9])} $leaf]} {
    incr by_kind(clock_tree)
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    incr by_kind(hold_buffers)
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf]} {
    incr by_kind(port_buffers)
  } elseif {[regexp {^(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|clone|place)[0-9]+$} $leaf]} {
    incr by_kind(repair_buffers)
  } elseif {[string match *_scan_buffer $leaf]} {
    incr by_kind(scan_buffers)
  } else {
    incr by_kind(logic)
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt] && [info exists by_vt($vt)]} {
    incr by_vt($vt)
  } else {
    incr by_vt(other)
  }
}

puts [format "cells %d" $cells]
puts [format "flops %d" $flops]
puts [format "clock_gates %d" $gates]
puts [format "area_um2 %.1f" $area]
foreach kind {macros logic flops clock_gates clock_tree hold_buffers repair_buffers port_buffers scan_buffers} {
  puts [format "kind_%s %d" $kind $by_kind($kind)]
}
foreach vt {L R SL other} {
  puts [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
