source flow/load.tcl

# placement density
# the band between the macro rows must stay below 60% at the start, so the placer's
# target is held under it and the channels and row ends take the overflow
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# supplies of the buffers that placement added
global_connect

# band density at the start of placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMin] > ([$core yMin] + [$core yMax]) / 2 } {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
}
set band_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$master getType] == "CORE" && $center > $band_bottom && $center < $band_top } {
    set band_cells [expr {$band_cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set band_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {$band_top - $band_bottom}]]}]
puts [format "band density %.1f%% (%.0f um2 of cells in %.0f um2)" [expr {100 * $band_cells / $band_area}] $band_cells $band_area]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(STAGE_OUTPUT)
