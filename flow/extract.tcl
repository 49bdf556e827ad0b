# parasitics of a routed layout, in a session that writes no layout
# extraction re-encodes the wires of the database that it reads, and the re-encoding
# does not keep their geometry (runs/extract-1.rst), so no stage writes a layout from a
# session that has extracted it. EXTRACT_CORNERS lists pairs of rules file and SPEF
# file; without it, RC_RULES and STAGE_OUTPUT give one pair.
read_db $::env(STAGE_INPUT)

# the technology LEF gives no via resistance, so each cut takes the kit's figure in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
if { [info exists ::env(EXTRACT_CORNERS)] } {
  set pairs $::env(EXTRACT_CORNERS)
} else {
  set pairs [list $::env(RC_RULES) $::env(STAGE_OUTPUT)]
}
if { [llength $pairs] == 0 || [llength $pairs] % 2 } {
  error "extraction needs pairs of rules file and SPEF file: $pairs"
}
foreach {rules spef} $pairs {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
