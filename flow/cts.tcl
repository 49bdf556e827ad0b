source flow/load.tcl
set block [ord::get_db_block]

# clock roots
# left alone, the tree builder puts its root buffer among the sinks, so the outside
# driver (buf_2) charged a stub of over a millimetre and the root slew reached 3.35 ns.
# Each clock pin gets a clkbuf_16 just inside the core instead, and the trees start there.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set core [$block getCoreArea]
set tree_nets {}
foreach port {core_clk reg_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set root [odb::dbInst_create $block $root_master "${port}_root_buffer"]
  set root_net [odb::dbNet_create $block "${port}_root"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  $root setLocation [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2 - [$root_master getWidth] / 2)}] [$core yMin]
  $root setPlacementStatus PLACED
  lappend tree_nets "${port}_root"
}

# gated branches
# with a list of nets, the tree builder builds only those, so every clock gate's
# output is listed beside the roots
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
puts "clock nets given to the tree builder: [llength $tree_nets]"

# clock trees
# the stock tree builder balances each clock below its root, the SRAM clock pins of
# core_clk included
repair_clock_inverters
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold at the fast corner
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -max_passes 5 -repair_tns 100

# hold with scan_en free, so that the shift paths between chain neighbours are mended too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# supplies of the clock and repair buffers
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(STAGE_OUTPUT)
