source flow/load.tcl
set block [ord::get_db_block]

# synchronizers
# global placement can leave a first stage halfway to its source, and its held net
# cannot be buffered, so each first stage joins its second and is legalised there
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {\.stage1\M} [$inst getName]] } {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$load getMTerm] getName] == "D" } {
      $inst setLocation {*}[[$load getInst] getLocation]
      incr moved
    }
  }
}
puts "synchronizer first stages moved to their second stage: $moved"

# tie cells
# synthesis leaves one tie cell for every constant, so each load gets its own beside it
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/LO

estimate_parasitics -placement

# electrical repair, then setup on ideal clocks
# repair_design passes over nets that case analysis holds constant, yet sign-off holds
# their slew to the limit, so scan_en and test_mode are freed while it runs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -max_passes 5 -repair_tns 100

# supplies of the buffers that repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(STAGE_OUTPUT)
