set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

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
