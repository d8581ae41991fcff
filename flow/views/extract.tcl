read_db $::env(VIEWS_ODB)

# ASAP7 has a single rule set (model 0), so every corner name gets the same
# extraction as the flow's 6_final.spef.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
