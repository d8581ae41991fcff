# GLOBAL-ROUTE EXPORT FOR POWER TRIALS
# Clocks are propagated before the estimate, so that clock nets get the
# clock wire RC. A net named like an instance is renamed NAME_net, since the
# simulator and the SPEF reader take such a name for the cell.
#
# Environment: EXPORT_LIBS, EXPORT_DB, EXPORT_SDC, EXPORT_ODB, EXPORT_V,
# EXPORT_SPEF, LAYER_PARASITICS_FILE, PLATFORM_DIR.

proc physical_only_masters {} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set type [$master getType]
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
        lappend found $name
        continue
      }
      if {[get_lib_cells -quiet */$name] ne ""} continue
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend found $name
      }
    }
  }
  return $found
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_DB)
if {![grt::have_routes]} {
  puts "export: FAIL no global routes in $::env(EXPORT_DB)"
  exit 1
}

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "export: $renamed nets renamed"

write_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_V) -remove_cells [physical_only_masters]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(EXPORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(EXPORT_SPEF)
puts "export: SPEF from the global-route estimate"
