# an ECO round's layout from the spliced DEF: antennas, fill, parasitics
source flow/eco_common.tcl
check_antennas -report_file $::env(FLOW_DIR)/logs/[file rootname [file tail $::env(STAGE_OUTPUT)]]_antennas.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
read_routed_parasitics after
open_nets after
write_db $::env(STAGE_OUTPUT)
