source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib_file $::env(TILE_LIB_FILES) {
  read_liberty $lib_file
}

read_db $::env(TILE_ODB)

# Only the clock is declared. The tile's port drivers stay out of the model,
# because write_timing_model would count a driving cell into every arc.
create_clock -name clk -period 888 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TILE_SPEF)] && [file exists $::env(TILE_SPEF)]} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

# Propagated clock once the tree is built
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# VIEWS
set corner $::env(TILE_CORNER)
set lib_file $::env(TILE_ABSTRACT_DIR)/cs_tile_$corner.lib
file mkdir $::env(TILE_ABSTRACT_DIR)
write_timing_model -library_name cs_tile_$corner $lib_file

# Before the tree, the model's clock tree path is the unbuffered clock nets
# behind the tile's clock gates, which the top, timed with ideal clocks,
# would take off every output arc. The arcs already count an ideal clock at
# the registers, so the path is zeroed.
if {!$clock_tree} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  regsub -all {(timing_type : max_clock_tree_path;[^\}]*values\(")[-0-9.]+("\);[^\}]*\}[^\}]*values\(")[-0-9.]+} \
    $text {\10.00000\20.00000} text
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}

if {$::env(TILE_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT_DIR)/cs_tile.lef
}
