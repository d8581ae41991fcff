source flow/scripts/bitslice.tcl

# REGISTER QUERIES
# Register names as Yosys leaves them, with the escapes removed; each pattern
# captures the slice, and for the array the bit, of a register.
set array_pattern {^u_dist_array/g_ghost\[([0-9]+)\][./]g_cand\[([0-9]+)\][./]dist_q\[([0-9]+)\]}
set cand_pattern {^u_cand_regs/g_cand\[([0-9]+)\][./]}
set ghost_pattern {^u_ghost_regs/g_ghost\[([0-9]+)\][./]}
set distance_pattern {^g_dist\[([0-9]+)\][./]u_dist_unit/}
set tree_pattern {^u_min_tree/(?:g_stage([0-9])|(root)_)}
set subtract_pattern {^u_subtract/}

set block [ord::get_db_block]
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set array_regs {}
set cand_regs {}
set ghost_regs {}
set distance_regs {}
set tree_regs {}
set subtract_regs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $array_pattern $name -> ghost cand bit]} {
    lappend array_regs [list $inst $ghost $cand $bit]
  } elseif {[regexp $cand_pattern $name -> cand]} {
    lappend cand_regs [list $inst $cand]
  } elseif {[regexp $ghost_pattern $name -> ghost]} {
    lappend ghost_regs [list $inst $ghost]
  } elseif {[regexp $distance_pattern $name -> cand]} {
    lappend distance_regs [list $inst $cand]
  } elseif {[regexp $tree_pattern $name -> stage root]} {
    lappend tree_regs [list $inst [expr {$root ne "" ? 4 : $stage}]]
  } elseif {[regexp $subtract_pattern $name]} {
    lappend subtract_regs $inst
  }
}
if {![llength $array_regs]} {
  utl::error FLW 913 "No distance-array register matches $array_pattern"
}
set ghosts [expr {[tcl::mathfunc::max {*}[lmap reg $array_regs {lindex $reg 1}]] + 1}]
utl::report "Bit-slice registers: [llength $array_regs] array, [llength $cand_regs] candidate, [llength $ghost_regs] ghost, [llength $distance_regs] distance, [llength $tree_regs] tree, [llength $subtract_regs] subtract; $ghosts ghosts"

# FLOORPLAN OF THE SLICES
# Ghost slices fill a west strip, candidate slices a south strip with the
# distance units above them, and the array the rest. Ghost rows run east and
# west, candidate columns north and south, ghost 0 and candidate 0 in the
# south-west. The strips are sized for their contents at about half density:
# 37 flops a ghost, 33 a candidate, and a distance unit's 46 flops with its
# two squares.
set core [$block getCoreArea]
set x_low [$core xMin]
set y_low [$core yMin]
set x_high [$core xMax]
set y_high [$core yMax]
set width [expr {$x_high - $x_low}]
set height [expr {$y_high - $y_low}]
set ghost_strip [expr {round(0.16 * $width)}]
set cand_strip [expr {round(0.11 * $height)}]
set distance_band [expr {round(0.19 * $height)}]
set array_x [expr {$x_low + $ghost_strip}]
set array_y [expr {$y_low + $cand_strip + $distance_band}]
set column_pitch [expr {($x_high - $array_x) / 16.0}]
set band_pitch [expr {($y_high - $array_y) / double($ghosts)}]

bitslice::load_rows

# DISTANCE ARRAY
# Each entry's six bits stand in one stack at the centre of its cell.
foreach reg [lsort -integer -index 3 $array_regs] {
  lassign $reg inst ghost cand bit
  set x [expr {$array_x + ($cand + 0.5) * $column_pitch}]
  set y [expr {$array_y + ($ghost + 0.5) * $band_pitch + ($bit - 2.5) * $row_height}]
  bitslice::place $inst array $x $y
}

# ROOT CLOCK GATES
# Beside the clock pin, each gate at the root of its branch of the tree. Their
# enables come from registers that the placer then draws next to them.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
if {![llength $clock_gates]} {
  utl::error FLW 914 "No clock gate in the tile"
}
# The RTL's ICGx1 is too weak for the long net to its branch's first buffer,
# so the LVT gate of four times the drive, with the same function and pins,
# takes its place.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate [lsort -command compare_names $clock_gates] {
  $gate swapMaster $strong_gate
  bitslice::place $gate clock_gate [expr {$x_low + 3 * $row_height}] $clock_y
}

# GHOST SLICES
for {set ghost 0} {$ghost < $ghosts} {incr ghost} {
  set slice [lmap reg $ghost_regs {expr {[lindex $reg 1] == $ghost ? [lindex $reg 0] : [continue]}}]
  set band_low [expr {round($array_y + $ghost * $band_pitch)}]
  bitslice::place_grid $slice ghost [expr {$x_low + $row_height}] $band_low [expr {$array_x - $row_height}] [expr {round($band_low + $band_pitch)}]
}

# CANDIDATE SLICES AND DISTANCE UNITS
for {set cand 0} {$cand < 16} {incr cand} {
  set column_low [expr {round($array_x + $cand * $column_pitch)}]
  set column_high [expr {round($column_low + $column_pitch)}]
  set slice [lmap reg $cand_regs {expr {[lindex $reg 1] == $cand ? [lindex $reg 0] : [continue]}}]
  bitslice::place_grid $slice cand $column_low $y_low $column_high [expr {$y_low + $cand_strip}]
  set unit [lmap reg $distance_regs {expr {[lindex $reg 1] == $cand ? [lindex $reg 0] : [continue]}}]
  bitslice::place_grid $unit distance $column_low [expr {$y_low + $cand_strip}] $column_high $array_y
}

# SUBTRACT UNIT
# South-west corner, between the ghost and candidate pT slices.
bitslice::place_grid $subtract_regs subtract $x_low $y_low $array_x [expr {$y_low + $cand_strip}]

# TREE STAGES
# Each stage register sits at the centre of the array entries and earlier
# stage registers that feed it, stage by stage from the leaves.
foreach stage [lsort -integer -unique [lmap reg $tree_regs {lindex $reg 1}]] {
  foreach reg $tree_regs {
    lassign $reg inst reg_stage
    if {$reg_stage != $stage} continue
    set centre [bitslice::centroid $inst {array tree}]
    if {$centre eq ""} {
      set centre [list [expr {($array_x + $x_high) / 2.0}] [expr {($array_y + $y_high) / 2.0}]]
    }
    bitslice::place $inst tree {*}$centre
  }
}

odb::dbIntProperty_create $block bitslice_count $bitslice::count
bitslice::report floorplan $::env(REPORTS_DIR)/bitslice_floorplan.rpt
