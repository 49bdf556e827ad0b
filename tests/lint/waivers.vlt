`verilator_config

// cell and macro models from the kit are not ours to change
lint_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"
lint_off -file "*/sky130_fd_sc_hd__sdlclkp_2.v"
