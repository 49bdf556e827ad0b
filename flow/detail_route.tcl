set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

# detailed route
# the search is bounded while the global route overflows, so that the layout with
# its violations reaches sign-off
set iterations 1
if { ![grt::have_routes] } {
  error "the database holds no global route"
}
detailed_route -output_drc $::env(FLOW_DIR)/logs/5_2_route_drc.rpt \
  -droute_end_iter $iterations -verbose 1

# antennas left after routing
# repair reroutes globally, which stops under overflow (GRT-0228), so it runs only on
# a global route without overflow
set rounds 0
set congestion_report $::env(FLOW_DIR)/logs/5_1_congestion.rpt
if { [file exists $congestion_report] && [file size $congestion_report] > 0 } {
  puts "antenna repair skipped: the global route overflows ($congestion_report)"
  set rounds 1
}
while { [check_antennas] && $rounds < 1 } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(FLOW_DIR)/logs/5_2_route_drc.rpt \
    -droute_end_iter $iterations -verbose 1
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/logs/5_2_antennas.rpt

# fillers
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $::env(STAGE_OUTPUT)
