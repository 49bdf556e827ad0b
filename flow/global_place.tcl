source flow/load.tcl
set block [ord::get_db_block]

# synchronizers
# repair must not buffer between a synchronizer's first and second stage, where the
# settling time is wanted and where the scan chain expects the second stage alone
set synchronizer_nets 0
foreach inst [$block getInsts] {
  if { [regexp {\.stage1\M} [$inst getName]] } {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr synchronizer_nets
  }
}
puts "synchronizer nets held: $synchronizer_nets"


# placement density
# the channels are closed but for their ends at the band, so the band, the row ends
# and those channel ends take the logic
global_placement -timing_driven -density 0.66 -pad_left 1 -pad_right 1

# supplies of the buffers that placement added
global_connect

# band density at the start of placement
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
