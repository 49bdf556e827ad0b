set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set source rtl/dmr_packer.sv
if {[info exists ::env(PACKER_SOURCE)]} {
  set source $::env(PACKER_SOURCE)
}

yosys read_liberty -lib $liberty
yosys read_slang $source rtl/dmr_clock_gate.sv --top dmr_packer
yosys synth -top dmr_packer -flatten
yosys dfflibmap -liberty $liberty
yosys abc -D 13333 -liberty $liberty
yosys opt_clean
yosys stat -liberty $liberty
yosys write_json $::env(PACKER_JSON)
