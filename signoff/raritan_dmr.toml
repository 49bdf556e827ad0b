include = "signoff/raritan_dmr.limits.toml"
design = "design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
