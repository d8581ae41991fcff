source constraints/cs_tile_func.sdc

# TEST PINS
# The flow times scan_en and test_mode as ordinary inputs, so that shift
# paths also get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
