source constraints/cloudbank_cs_func.sdc

# TEST PINS
# The flow times scan_en and test_mode as ordinary inputs, so that shift
# paths also get hold repair and both pins get a port buffer and a repaired
# tree. Sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside 0 $test_pins
set_input_delay {*}$bus_outside 0 $test_pins -add_delay
# scan_en and test_mode switch only around test, so their paths are held to
# the 7.5 ns that the shift mode leaves them, not to the core period
set_max_delay 7500 -from $test_pins

# TILE SCAN INPUTS
# The shift mode checks hold from scan_in[0] to scan_in[79] into the tiles.
# The flow keeps that check, so that its hold repair covers those paths, and
# drops only their setup check.
unset_path_exceptions -from $tile_scan_ports -through [get_pins u_tile*/scan_in*]
set_false_path -setup -from $tile_scan_ports -through [get_pins u_tile*/scan_in*]
