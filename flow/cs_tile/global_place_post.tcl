source flow/scripts/bitslice.tcl
source flow/scripts/scan_stitch.tcl

# SCAN CHAINS
scan::stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX)

# New port buffers need their supplies.
global_connect

# BIT SLICES
# The slices stay fixed, since the legalizer and the placement improvement
# would move them beyond the bit-slice limit.
bitslice::report global_place $::env(REPORTS_DIR)/bitslice_global_place.rpt
