# parasitics of the routed layout for hand-off, at one extraction corner
read_db $::env(STAGE_INPUT)

# the technology LEF gives no via resistance, so each cut takes the kit's figure in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(STAGE_OUTPUT)
