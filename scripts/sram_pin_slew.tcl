# worst transition at the SRAM address and mask pins, for the waiver in signoff/raritan_dmr.toml
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design raritan_dmr
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# a pin without a figure fails the run, as does a group that matches no pin or a pin
# beyond the 0.04 ns that the macro's tables reach
set out [open $::env(OUT) w]
set failures 0
set beyond 0
foreach group {addr0 addr1 wmask0} {
  set pins [get_pins u_ring.u_bank*.u_sram/$group*]
  if { [llength $pins] == 0 } {
    puts $out "$::env(CORNER) $group no pins unread"
    incr failures
    continue
  }
  set worst -1.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      puts $out "$::env(CORNER) $group [get_full_name $pin] unread"
      incr failures
      continue
    }
    if { $slew > 0.04 } {
      incr over
      incr beyond
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%s %s pins %d over_table %d worst %.3f at %s" $::env(CORNER) $group [llength $pins] $over $worst $worst_pin]
}
close $out
if { $failures } {
  puts "sram pin slew: $failures figures unread"
  exit 1
}
if { $beyond } {
  puts "sram pin slew: $beyond pins beyond the macro's 0.04 ns table"
  exit 1
}
