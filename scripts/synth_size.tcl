yosys -import

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# the SRAM view that make synth writes
set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if {[info exists ::env(SIZE_ABC_SCRIPT)]} {
  set abc_script $::env(SIZE_ABC_SCRIPT)
}
set sources [lsort [glob rtl/*.sv]]
if {[info exists ::env(SIZE_SOURCES)]} {
  set sources $::env(SIZE_SOURCES)
}
set out $::env(SIZE_OUT)
file mkdir $out

# the flow's cell views and don't-use list
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $sram_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $cell_lib $sram_lib
set dont_use {}
set file [open $cell_lib]
foreach cell [regexp -all -inline {cell \("?(sky130_fd_sc_hd__(?:probe_p_8|probec_p_8|lpflow_[a-z0-9_]+))"?\)} [read $file]] {
  if {[string match {cell*} $cell]} {
    continue
  }
  lappend dont_use -dont_use $cell
}
close $file

# elaboration as in the flow, with parameter overrides such as -G DEMAPPERS=2
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top raritan_dmr \
  {*}[expr {[info exists ::env(SIZE_SLANG_ARGS)] ? $::env(SIZE_SLANG_ARGS) : ""}] {*}$sources
hierarchy -check -top raritan_dmr
opt_clean -purge

# the flow synthesizes from a written copy of the elaborated design
write_rtlil $out/elaborated.rtlil
design -reset
read_rtlil $out/elaborated.rtlil
hierarchy -check -top raritan_dmr

# modules named in SIZE_KEEP (patterns such as dmr_packer$*) stay whole, so that stat
# counts them on their own; everything else is flattened as in the flow
if {[info exists ::env(SIZE_KEEP)]} {
  foreach pattern $::env(SIZE_KEEP) {
    setattr -mod -set keep_hierarchy 1 $pattern
  }
}

# the flow's synthesis steps
set synth_args [list -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top raritan_dmr -run fine: {*}$synth_args
chformal -remove
delete t:\$print
# yosys's rename, which yosys -import renames to stay clear of Tcl's own
renames -wire
opt -purge
techmap -map $platform/cells_latch_hd.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -script $abc_script -liberty $cell_lib -liberty $sram_lib {*}$dont_use -constr $constraints -D 13333

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
tee -o $out/stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noexpr -nohex -nodec $out/netlist.v
