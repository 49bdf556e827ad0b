source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# every flop of the netlist has a scan twin in the kit under the same name with an "s"
# in front (dfrtp to sdfrtp, edfxtp to sedfxtp); the instance keeps its name so that
# equivalence still pairs the registers, and the scan enable is joined after global
# placement, where its ten thousand loads can be buffered by location
set replaced 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if { $scan_master == "NULL" } {
    error "no scan flop for [$master getName] ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$origin
    $scan_inst setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
  incr replaced
}
puts [format "scan replacement: %d flops, %.0f um2 to %.0f um2" $replaced \
  [expr {$area_before / 1e6}] [expr {$area_after / 1e6}]]

write_db $::env(STAGE_OUTPUT)
