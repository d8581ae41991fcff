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
