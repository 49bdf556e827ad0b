set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
set block [ord::get_db_block]

# under global overflow the detailed route of the changed nets is bounded as in the
# routing stage, so that the repaired layout with its violations reaches sign-off
set route_bound {}
set congestion_report $::env(FLOW_DIR)/logs/5_1_congestion.rpt
if { [file exists $congestion_report] && [file size $congestion_report] > 0 } {
  puts "the global route overflows ($congestion_report): detailed route bounded to one iteration"
  set route_bound {-droute_end_iter 1}
}

# parasitics of the routed layout
# the repairs read them from SPEF, with maximum RC at the slow corner and minimum RC at
# the fast one; the technology LEF gives no via resistance, so each cut takes the
# kit's figure in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics { step } {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    set spef $::env(FLOW_DIR)/5_3_eco_${step}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# repairs on the extracted layout
# slew and capacitance first, then setup, then hold at the fast corner with scan_en
# free so that the shift paths are mended too. New and resized cells are legalised
# with every other cell locked, and only their nets are routed again.
remove_fillers
set locked {}
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
set before [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
# resized cells are legalised too, since a larger cell can overlap its neighbour
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locked $name] && [lindex [dict get $was $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $locked [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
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

# the router reads some of the routing stage's wires back as non-orthogonal and stops
# (DRT-1010, runs/eco-1.rst), so every signal and clock net is routed again from
# the global route
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed route, antennas and fill
detailed_route -output_drc $::env(FLOW_DIR)/logs/5_3_eco_drc.rpt -verbose 1 {*}$route_bound
check_antennas -report_file $::env(FLOW_DIR)/logs/5_3_antennas.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

read_routed_parasitics after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(STAGE_OUTPUT)
