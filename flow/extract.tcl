source flow/load.tcl

# parasitics of the routed layout for hand-off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
