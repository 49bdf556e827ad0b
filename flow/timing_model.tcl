# one corner a session, so that no view takes another corner's delays
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_timing_model -library_name raritan_dmr_$::env(CORNER) $::env(STAGE_OUTPUT)
