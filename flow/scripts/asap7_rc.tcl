source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and M6, with 19 and 12.
set_wire_rc -clock -layer M5
