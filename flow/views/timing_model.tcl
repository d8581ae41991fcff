source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output.
foreach lib_file $::env(VIEWS_LIB_FILES) {
  read_liberty $lib_file
}

read_db $::env(VIEWS_ODB)

# A macro without a Liberty cell would be timed as a black box and drop out
# of the model.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    error "no Liberty cell for macro [$master getName] ([$inst getName])"
  }
}

# Clocks only. A driving cell on the clock port would be counted into every
# arc of the model.
read_sdc $::env(VIEWS_CLOCKS)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# MODEL
set design [[ord::get_db_block] getName]
set corner $::env(VIEWS_CORNER)
set lib_file $::env(VIEWS_LIB)
write_timing_model -library_name ${design}_$corner $lib_file

if {[info exists ::env(VIEWS_NOTE)] && $::env(VIEWS_NOTE) ne ""} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  regsub {comment\s*:\s*"";} $text "comment : \"$::env(VIEWS_NOTE)\";" text
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}
