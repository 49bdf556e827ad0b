set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# net names
# the trunk's buffers and their output nets share names, which a Verilog reader refuses,
# so such a net takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from an instance: $renamed"

# hand-off netlist and layout
set base [file rootname $::env(STAGE_OUTPUT)]
write_def $base.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $base.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} ${base}_pg.v
write_abstract_lef -bloat_occupied_layers $base.lef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(STAGE_OUTPUT)
