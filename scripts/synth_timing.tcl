# the stage environment that make exports, for a run outside make
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [file normalize build/flow/views]
foreach {name value} [list \
  DESIGN_NAME raritan_dmr \
  PLATFORM_DIR $platform \
  TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef \
  SC_LEF $platform/lef/sky130_fd_sc_hd_merged.lef \
  ADDITIONAL_LEFS $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  FLOW_SDC "constraints/func.sdc constraints/crossings.sdc" \
  SLOW_LIB_FILES "$cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
  FAST_LIB_FILES "$cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/load.tcl

# no placement, so no wire load: cell delays, pin loads and the port environment
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 -format end -group_path_count 1
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"

# worst path into each group of registers named in TIMING_ENDPOINTS
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  foreach pattern $::env(TIMING_ENDPOINTS) {
    set cells [get_cells $pattern]
    puts "endpoints $pattern: [llength $cells] registers"
    report_checks -path_delay max -digits 3 -to $cells -format end
    report_checks -path_delay max -digits 3 -to $cells -fields {fanout cap slew}
  }
}
