# the database alone, without timing, since nets are destroyed below
read_db $::env(STAGE_INPUT)
source flow/route_layers.tcl
set block [ord::get_db_block]

# horizontal capacity per gcell column
# the router is run with no signal nets on the floorplan, so that its usage is the
# grid's and the macros' blockage alone, and the free met1 and met3 tracks of each
# column are written out for the placement and routing stages
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK" } {
    odb::dbNet_destroy $net
  }
}
global_route -allow_congestion
set grid [$block getGCellGrid]
set rows [llength [$grid getGridY]]
set file [open $::env(STAGE_OUTPUT) w]
set column 0
foreach x [$grid getGridX] {
  set free 0
  foreach layer_name {met1 met3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    for {set row 0} {$row < $rows} {incr row} {
      incr free [expr {int([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row])}]
    }
  }
  puts $file "$x $free"
  incr column
}
close $file
puts "free horizontal tracks written for $column gcell columns"
