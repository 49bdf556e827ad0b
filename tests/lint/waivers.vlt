`verilator_config

// cell and macro models from the kit are not ours to change
lint_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"
lint_off -file "*/sky130_fd_sc_hd__sdlclkp_2.v"

// the packer takes only the carry of each slot's reach, and the top bit of the
// opened count only when it holds more than seven beats
lint_off -rule UNUSEDSIGNAL -file "*/dmr_packer.sv" -match "*'reach'*"
lint_off -rule UNUSEDSIGNAL -file "*/dmr_packer.sv" -match "*'opened'*"
