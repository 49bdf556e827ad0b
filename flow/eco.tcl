# ECO stage on the routing stage's layout
# port buffers, repairs on the extracted layout, diodes at the pins that break an antenna rule,
# and the new, changed and clock trunk nets routed again
source flow/eco_common.tcl
set block [ord::get_db_block]

read_routed_parasitics before
set diode_pins [antenna_pins $::env(FLOW_DIR)/logs/5_3_antennas_before.rpt]
lock_placement
insert_diodes $diode_pins eco
repair_and_legalise 1

# the routing stage's wires stay. The router reads them back, and its first three
# iterations route only the nets without wires: the new and changed nets of the
# repairs. The router's reader takes every wire at its layer's default width and
# extension, so the clock trunk nets, drawn at double width and spacing, read back
# with 614 spacing markers between their own pieces, and other nets could pass them
# too closely; they are routed again from the global route. Every signal and clock
# net was routed again from eco-1 to route-12, since eco-1's router stopped on wires
# that it read back as non-orthogonal (DRT-1010, runs/eco-1.rst); on the second
# outline the router reads all 50,582 routed nets of the routing stage without it
# (runs/route-13.rst).
set trunks 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr trunks
  }
}
puts "clock trunk nets routed again: $trunks"
route_and_fill 5_3_eco
read_routed_parasitics after
open_nets after
write_db $::env(STAGE_OUTPUT)
