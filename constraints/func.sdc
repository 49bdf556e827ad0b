# clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 62.49 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -setup 1.875 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode, with scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# derates
# the SRAM has only a typical view, so its cells take 10% against 5% elsewhere
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# grant port
set core_outside [at_mean_arrival core_clk]
set grant_inputs [get_ports {grant_valid grant_data[*]}]
set_input_delay {*}$core_outside -max 7.3 $grant_inputs
set_input_delay {*}$core_outside -min 0.0 $grant_inputs
set_output_delay {*}$core_outside -max 7.3 [get_ports grant_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports grant_ready]

# llr port
set llr_outputs [get_ports {llr_valid llr_data[*] llr_count[*] llr_modem[*] llr_cw_first llr_cw_last}]
set_output_delay {*}$core_outside -max 5.3 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs
set_input_delay {*}$core_outside -max 5.3 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

# register port
set reg_outside [at_mean_arrival reg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay {*}$reg_outside -max 12.5 $cfg_inputs
set_input_delay {*}$reg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$reg_outside -max 12.5 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# lanes, against the lane clock at its pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -max 28.0 [get_ports lane_data$lane*]
  set_input_delay -clock lane_clk$lane -min 2.0 [get_ports lane_data$lane*]
}

# scan ports
# idle in functional use, and held to 5 ns like any other port of the chain's clock
set chain 0
foreach clock {lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk} {
  set chain_outside [at_mean_arrival $clock]
  set_input_delay {*}$chain_outside -max 5.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 5.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# resets, each referred to its own clock and bounded with the crossings
set_input_delay -clock core_clk 0.0 [get_ports rst_core_n]
set_input_delay -clock reg_clk 0.0 [get_ports rst_reg_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane 0.0 [get_ports rst_lane${lane}_n]
}

# slew limit
# no kit cell meets the 0.04 ns that the SRAM Liberty sets on the address and mask pins.
# OpenSTA takes slew limits only on ports, clocks and the design, so those pins are held
# to this design-wide figure, which the buffer beside each pin meets.
set_max_transition 0.75 [current_design]
