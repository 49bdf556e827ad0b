# second ECO round on the first round's layout
# the first round routes every net again, so its repairs were made on wires that
# no longer stand; this round repairs on its route and routes only the nets that it
# changes, with diodes at the pins that break an antenna rule on that route
# (runs/eco-4.rst)
source flow/eco_common.tcl
set block [ord::get_db_block]

# the pins of each routed net
# besides new, resized and moved cells, the repairs swap the inputs of a cell and
# move loads between nets; a wire kept across such a change reached the router
# with a segment between its old and new pins (DRT-1010, runs/eco-4.rst)
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

read_routed_parasitics before
set diode_pins [antenna_pins $::env(FLOW_DIR)/logs/5_4_antennas_before.rpt]
lock_placement
insert_diodes $diode_pins eco_route
repair_and_legalise 0

set taken 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getWire] ne "NULL"
       && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]) } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "wires taken up on nets whose pins changed: $taken"

# detailed route
# the router reads some wires of the first round's route as non-orthogonal and stops
# (DRT-1010) though the database holds none; the wires of the nets that it names are
# taken up, and the route starts again
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(FLOW_DIR)/logs/5_4_eco_route_drc.rpt -verbose 1 {*}$::route_bound
  } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set named {}
  foreach {- name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $output] {
    dict set named $name 1
  }
  if { [dict size $named] == 0 || $attempt == 10 } {
    error "detailed route, attempt $attempt: $message"
  }
  dict for {name -} $named {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "net $name, named by the router, not found"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route, attempt $attempt: wires taken up on [dict size $named] nets named in DRT-1010"
}
check_antennas -report_file $::env(FLOW_DIR)/logs/5_4_eco_route_antennas.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
read_routed_parasitics after
write_db $::env(STAGE_OUTPUT)
