set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
set block [ord::get_db_block]

# the ECO waits for a route without overflow, as repair at global route does, since
# repairs on detoured wires chase the detours (runs/route-5.rst)
set congestion_report $::env(FLOW_DIR)/logs/5_1_congestion.rpt
if { [file exists $congestion_report] && [file size $congestion_report] > 0 } {
  puts "ECO skipped: the global route overflows ($congestion_report)"
  write_db $::env(STAGE_OUTPUT)
  exit
}

# parasitics of the routed layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# repairs on the extracted layout
# slew and capacitance first, then setup, then hold at the fast corner with scan_en
# free so that the shift paths are mended too. New and resized cells are legalised
# with every other cell locked, and only their nets are routed again.
set locked {}
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
set before [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# the wires of every net on a new, resized or moved cell are taken up and routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $was $name] || [dict get $was $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "cells added by the ECO: [expr {[llength [$block getInsts]] - $before}], nets routed again: [dict size $changed]"

# detailed route of the changed nets, antennas and fill
detailed_route -output_drc $::env(FLOW_DIR)/logs/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/logs/5_3_antennas.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(STAGE_OUTPUT)
