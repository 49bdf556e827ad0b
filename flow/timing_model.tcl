# one corner a session, so that no view takes another corner's delays
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# the hand-off constraints set no driving cell, which the model would count into every
# arc of a clock port
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name raritan_dmr_$::env(CORNER) -cell_name raritan_dmr $::env(STAGE_OUTPUT)
