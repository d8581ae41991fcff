set block [ord::get_db_block]

# UNIT REGIONS
# The regions only guide global placement. Repair and clock buffers join no
# group, and the legalizer keeps every cell outside a group out of the
# regions, which left 935 buffers unplaced (DPL-0036); so the regions go once
# the units sit in their strips.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# The placer left the buffer of a scan port that feeds a tile next to the
# tile, and resizing cannot mend the 400 um net from there to the pin (340 ps
# of slew against 320). Each port buffer goes to its pin, inside the core;
# the net behind it is then an inner one, which repair buffers.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set buffers [lmap iterm [$net getITerms] {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  [lindex $buffers 0] setLocation $x $y
}

# ROOT GATE
# The root gate and its enable register, with any inverter between them,
# stand at the clock entry. The gate is clocked about 500 ps before the
# registers, so the enable has about 250 ps to reach it and must stay local.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
source $::env(TOP_CLOCK_TRUNK_TCL)
set gate [clock_trunk::root_gate]
set entry_cells [list $gate]
set net [[$gate findITerm ENA] getNet]
while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  lappend entry_cells $driver
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
if {![[[lindex $entry_cells end] getMaster] isSequential]} {
  utl::error FLW 924 "no enable register found behind [$gate getName]/ENA"
}
foreach inst $entry_cells {
  $inst setLocation $entry_x [$core yMin]
  utl::report "Root gate: [$inst getName] at the clock entry"
}

# STREAM INPUTS
# Each data and TLAST input reaches its beat register through an AND with
# TVALID, which goes beside the port buffer so that the buffer drives only
# that short net. The nets ahead of the AND are dont_touch: the flow's hold
# repair must put no delay there, since it would toggle with the link's data
# while TVALID is low; the hold delay goes behind the AND (input_hold.tcl).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gated_inputs 0
foreach inst [$block getInsts] {
  if {![regexp {^u_rx[0-9]+/g_input.*u_and/u_cell$} [$inst getName]]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set port_net [[[$driver getInst] findITerm A] getNet]
    if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} continue
    set port [lindex [$port_net getBTerms] 0]
    if {![regexp {^s_axis[0-9]+_(tdata\[[0-9]+\]|tlast)$} [$port getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x [expr {$y + $row_height}]
    $port_net setDoNotTouch 1
    $net setDoNotTouch 1
    set found 1
    incr gated_inputs
  }
  if {!$found} {
    utl::error FLW 925 "[$inst getName] has no stream input behind a port buffer"
  }
}
utl::report "Stream inputs: $gated_inputs ANDs beside their port buffers, the nets ahead of them dont_touch"

# STREAM VALID FAN-OUT
# Repair's load buffers on the shared TVALID net put about 100 ps at SS on
# the setup path through each AND, which shares the delay behind the AND with
# the input's hold path. Each link's TVALID therefore reaches its 65 ANDs
# through a port buffer of its own and one strong buffer at their centroid,
# on dont_touch nets; the other TVALID loads stay on the first port buffer.
proc valid_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] == 1} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set db [$block getDataBase]
set valid_master [$db findMaster BUFx16f_ASAP7_75t_L]
set port_master [$db findMaster BUFx4f_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if {![regexp {^s_axis([0-9]+)_tvalid$} [$port getName] -> link]} continue
  set gates {}
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_rx${link}/g_input.*u_and/u_cell\$" [$inst getName]]} continue
    set pin [$inst findITerm B]
    if {[valid_port $pin] ne $port} {
      utl::error FLW 926 "[$inst getName]/B is not driven from [$port getName]"
    }
    lappend gates $pin
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  if {[llength $gates] != 65} {
    utl::error FLW 927 "[$port getName] reaches [llength $gates] ANDs, not 65"
  }

  set port_net [$port getNet]
  set feed_net [odb::dbNet_create $block s_axis${link}_tvalid_and_feed]
  set gate_net [odb::dbNet_create $block s_axis${link}_tvalid_and]
  set feed [odb::dbInst_create $block $port_master s_axis${link}_tvalid_and_port]
  set driver [odb::dbInst_create $block $valid_master s_axis${link}_tvalid_and_buffer]
  [$feed findITerm A] connect $port_net
  [$feed findITerm Y] connect $feed_net
  [$driver findITerm A] connect $feed_net
  [$driver findITerm Y] connect $gate_net
  foreach pin $gates {
    $pin disconnect
    $pin connect $gate_net
  }

  set bbox [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$bbox xMin] + [$bbox xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set pin_y [expr {min(max(([$bbox yMin] + [$bbox yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $feed setLocation $pin_x [expr {$pin_y + $row_height}]
  $feed setPlacementStatus PLACED
  $driver setLocation [expr {$x / 65}] [expr {$y / 65 + 2 * $row_height}]
  $driver setPlacementStatus PLACED
  $feed_net setDoNotTouch 1
  $gate_net setDoNotTouch 1
  utl::report "Stream valid: [$port getName] drives its 65 ANDs through [$feed getName] and [$driver getName]"
}
global_connect
