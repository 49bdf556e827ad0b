source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]

proc master { name } {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc is_clock_gate { inst } {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

# new buffer at a point, its input left open
proc place_buffer { name cell x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm X] getNet]
}

proc move_sinks { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      set box [$iterm getBBox]
    }
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# registers and macro pins below a clock buffer or gate
# the tree builder's dummy loads have no output net
proc end_sinks { inst } {
  set found {}
  set output [$inst getFirstOutput]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return {}
  }
  foreach load [[$output getNet] getITerms] {
    if { [$load getIoType] ne "INPUT" } {
      continue
    }
    if { [regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|clkdlybuf4s[0-9]+)_} [[[$load getInst] getMaster] getName]] } {
      lappend found {*}[end_sinks [$load getInst]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# floorplan regions
# columns are the row ends and the channels between the north macros, and every
# sink belongs to the column nearest in x and to the band, the north side or the south side
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set north_edges {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box yMin] > $core_middle } {
    set band_top [expr {min($band_top, [$box yMin])}]
    lappend north_edges [list [$box xMin] [$box xMax]]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set edges [list [$core xMin]]
foreach pair [lsort -integer -index 0 $north_edges] {
  lappend edges {*}$pair
}
lappend edges [$core xMax]
set column_centres {}
foreach {left right} $edges {
  lappend column_centres [expr {($left + $right) / 2}]
}
puts "band [expr {$band_bottom / $microns}] to [expr {$band_top / $microns}] um, columns at [lmap x $column_centres {expr {$x / $microns}}] um"

proc region_of { iterm } {
  global column_centres band_bottom band_top
  set box [[$iterm getInst] getBBox]
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column 0
  set nearest ""
  set index 0
  foreach centre $column_centres {
    if { $nearest eq "" || abs($x - $centre) < $nearest } {
      set nearest [expr {abs($x - $centre)}]
      set column $index
    }
    incr index
  }
  set side band
  if { $y > $band_top } {
    set side north
  } elseif { $y < $band_bottom } {
    set side south
  }
  return [list $column $side]
}

# trunk rule
# double width and spacing on met3 and met4
set widths {}
set spacings {}
foreach layer_name {met3 met4} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $microns}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $microns}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}

# clock roots
# each clock pin gets a clkbuf_16 just inside the core, so that the outside driver
# sees no more than the pin stub
set roots {}
foreach port {core_clk reg_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root [place_buffer ${port}_root_buffer clkbuf_16 [expr {max([$core xMin], $pin_x - [[master clkbuf_16] getWidth] / 2)}] [$core yMin]]
  set sinks($port) [$port_net getITerms]
  [$root findITerm A] connect $port_net
  move_sinks $sinks($port) [output_net $root]
  dict set roots $port $root
  lappend trunk_nets [output_net $root]
}

# core_clk sinks
# clock gates hang on the ribs, each bank's capture registers and clk1 get a leaf
# buffer of their own, the clk0 pins get one branch per write channel or row end, and
# the other registers are clustered under leaf buffers
set max_leaf_registers 24
set balance_points {}
set capture_sinks {}
set clk0_sinks {}
set gate_sinks {}
set register_sinks {}
foreach iterm $sinks(core_clk) {
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    regexp {u_bank(\d+)} $name -> bank
    if { [[$iterm getMTerm] getName] eq "clk1" } {
      dict lappend capture_sinks $bank $iterm
    } else {
      lappend clk0_sinks [list $bank $iterm]
    }
  } elseif { [regexp {^u_ring\.u_bank(\d+)\.cap_data} $name -> bank] } {
    dict lappend capture_sinks $bank $iterm
  } elseif { [is_clock_gate $inst] } {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
puts "core_clk sinks: [llength $gate_sinks] clock gates, [llength $register_sinks] registers, [dict size $capture_sinks] capture groups, [llength $clk0_sinks] clk0 pins"

# feed and spine
# the root at the pin drives two feed buffers at the band's middle, straight up its
# channel, one for the quarter drivers west of the channel and one for those east of
# it, and each quarter driver drives the rib drivers at four rib points, so that
# every register sees five cells from the pin. A clkbuf_16 at the slow corner takes
# about 0.35 ns plus 1.3 ns per pF, and one feed buffer for all four quarters carried
# 2.5 mm of spine and took 0.94 ns (run place-23).
set root [dict get $roots core_clk]
lassign [$root getLocation] root_x root_y
set buffer_height [[master clkbuf_16] getHeight]
set buffer_width [[master clkbuf_16] getWidth]
lappend trunk_nets [output_net $root]
set core_lx [$core xMin]
set core_width [$core dx]
set spine_y [expr {$band_middle - $buffer_height / 2}]
set spine_buffers {}
foreach side {west east} offset [list [expr {-$buffer_width}] $buffer_width] {
  set feed_buffer($side) [place_buffer core_clk_feed_$side clkbuf_16 [expr {$root_x + $offset}] $spine_y]
  [$feed_buffer($side) findITerm A] connect [output_net $root]
  lappend trunk_nets [output_net $feed_buffer($side)]
  lappend spine_buffers $feed_buffer($side)
}
set rib_points {}
set level_driver {}
foreach index {0 1 2 3} {
  set quarter_x [expr {$core_lx + (2 * $index + 1) * $core_width / 8}]
  set quarter_driver [place_buffer core_clk_spine_quarter$index clkbuf_16 $quarter_x $spine_y]
  set side [expr {$quarter_x < $root_x ? "west" : "east"}]
  [$quarter_driver findITerm A] connect [output_net $feed_buffer($side)]
  lappend spine_buffers $quarter_driver
  lappend trunk_nets [output_net $quarter_driver]
  foreach offset {-3 -1 1 3} {
    lappend rib_points [expr {$quarter_x + $offset * $core_width / 32}]
    lappend level_driver $quarter_driver
  }
}
puts "rib points at [lmap x $rib_points {format %.1f [expr {$x / $microns}]}] um"

# ribs
# each rib point has one rib buffer for the north half of the band and one for the
# south half, both at the band's middle, so that the quarter driver's net runs along
# the spine alone
set ribs {}
foreach x $rib_points driver $level_driver {
  foreach side {north south} {
    set y [expr {$side eq "north" ? $spine_y + $buffer_height : $spine_y - $buffer_height}]
    set rib [place_buffer core_clk_rib_[llength $ribs]_$side clkbuf_16 $x $y]
    [$rib findITerm A] connect [output_net $driver]
    lappend trunk_nets [output_net $driver]
    dict set ribs [list $x $side] $rib
  }
}
set trunk_nets [lsort -unique $trunk_nets]

proc nearest_rib { x y } {
  global ribs band_middle
  set best ""
  set distance ""
  dict for {key rib} $ribs {
    lassign $key rib_x side
    if { ($side eq "north") != ($y > $band_middle) } {
      continue
    }
    if { $distance eq "" || abs($x - $rib_x) < $distance } {
      set distance [expr {abs($x - $rib_x)}]
      set best $rib
    }
  }
  return $best
}

proc iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf clock gates on the ribs
# the gates are raised to sdlclkp_4, which drives up to 32 registers within the leaf budget.
# A gate within gate_reach of its rib buffer hangs on the rib. The gates of a rib that lie
# further away hang on a second rib buffer beside it, driven from the same point of the
# spine, so that the rib does not carry their wire and they stay five cells from the pin.
# The exclusion table's 30 gates, 360 to 600 um south of rib 6, took that rib's net to
# 0.907 ns of slew at ss (route-16); a buffer among the gates, below the rib, made them
# 0.24 ns later than the latest register at the tree stage.
set gate_reach [expr {300 * $microns}]
set leaves {}
set far_gates {}
foreach iterm $gate_sinks {
  set inst [$iterm getInst]
  $inst swapMaster [master sdlclkp_4]
  lassign [iterm_location $iterm] x y
  set rib [nearest_rib $x $y]
  lassign [$rib getLocation] rib_x rib_y
  if { abs($x - $rib_x) + abs($y - $rib_y) > $gate_reach } {
    dict lappend far_gates $rib $iterm
  } else {
    $iterm disconnect
    $iterm connect [output_net $rib]
  }
  lappend leaves $inst
}
set gate_ribs {}
dict for {rib iterms} $far_gates {
  lassign [$rib getLocation] rib_x rib_y
  set gate_rib [place_buffer [$rib getName]_gates clkbuf_16 [expr {$rib_x + $buffer_width}] $rib_y]
  [$gate_rib findITerm A] connect [[$rib findITerm A] getNet]
  move_sinks $iterms [output_net $gate_rib]
  lappend gate_ribs $gate_rib
  puts "[llength $iterms] gates beyond reach of [$rib getName] hang on [$gate_rib getName]"
}

# leaf buffers of the ungated registers
# the registers nearest each rib are taken in order of x and cut into groups of at
# most max_leaf_registers, each with a clkbuf_8 at its centre
set by_rib {}
foreach iterm $register_sinks {
  lassign [iterm_location $iterm] x y
  dict lappend by_rib [nearest_rib $x $y] [list $x $y $iterm]
}
set leaf_count 0
dict for {rib members} $by_rib {
  set members [lsort -real -index 0 $members]
  for {set start 0} {$start < [llength $members]} {incr start $max_leaf_registers} {
    set group [lsort -real -index 1 [lrange $members $start [expr {$start + $max_leaf_registers - 1}]]]
    set iterms [lmap member $group {lindex $member 2}]
    lassign [centre $iterms] x y
    set leaf [place_buffer core_clk_leaf_$leaf_count clkbuf_8 $x $y]
    incr leaf_count
    [$leaf findITerm A] connect [output_net $rib]
    move_sinks $iterms [output_net $leaf]
    lappend leaves $leaf
  }
}
puts "core_clk leaves: [llength $gate_sinks] clock gates, $leaf_count register buffers"

# capture groups
# each bank's capture registers have a clkbuf_16 of their own, and clk1 is fed from that
# net through a clkbuf_1 beside the pin, so that every capture register leads clk1 by
# that cell's delay at every corner. Feeding clk1 from the far end of the net gave a
# lead of a few tens of picoseconds, the wire's alone.
dict for {bank iterms} $capture_sinks {
  set registers {}
  set clk1 ""
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      set clk1 $iterm
    } else {
      lappend registers $iterm
    }
  }
  lassign [centre $registers] x y
  set driver [place_buffer core_clk_capture_bank$bank clkbuf_16 $x $y]
  set rib [nearest_rib $x [expr {$y > $band_middle ? $band_top : $band_bottom}]]
  [$driver findITerm A] connect [output_net $rib]
  move_sinks $registers [output_net $driver]
  lassign [iterm_location $clk1] pin_x pin_y
  set delay [place_buffer core_clk_clk1_bank$bank clkbuf_1 $pin_x $pin_y]
  [$delay findITerm A] connect [output_net $driver]
  move_sinks [list $clk1] [output_net $delay]
  lappend leaves $driver
}

# clk0 branches
# one clkbuf_16 at the band end of each write channel or row end drives the clk0 pins
# of the macros on either side of it
set branches {}
foreach entry $clk0_sinks {
  lassign $entry bank iterm
  lassign [iterm_location $iterm] x y
  set nearest ""
  foreach other $clk0_sinks {
    lassign $other other_bank other_iterm
    lassign [iterm_location $other_iterm] other_x other_y
    if { $other_iterm != $iterm && ($other_y > $band_middle) == ($y > $band_middle) && abs($other_x - $x) < 300 * $microns } {
      set nearest $other_bank
    }
  }
  set key [lsort -integer [concat $bank $nearest]]
  dict lappend branches $key $iterm
}
dict for {key iterms} $branches {
  lassign [centre $iterms] x y
  set mouth [expr {$y > $band_middle ? $band_top : $band_bottom - $buffer_height}]
  set driver [place_buffer core_clk_clk0_[join $key _] clkbuf_16 $x $mouth]
  [$driver findITerm A] connect [output_net [nearest_rib $x $mouth]]
  move_sinks $iterms [output_net $driver]
  lappend leaves $driver
  puts "clk0 branch of banks $key at [format %.1f [expr {$x / $microns}]] um"
}
foreach leaf $leaves {
  lappend balance_points [list core_clk $leaf]
}
foreach rib [concat [dict values $ribs] $gate_ribs] {
  lappend trunk_nets [output_net $rib]
}
set trunk_places {}
foreach inst [concat $spine_buffers [dict values $ribs] $gate_ribs] {
  dict set trunk_places $inst [$inst getLocation]
}
set tree_nets {}

# lane and register clocks
# the tree builder moves the driver of each net it is given to the middle of the sinks,
# which left the lane clock pins driving a millimetre of wire from outside. Here the
# root stays at the pin and drives one buffer for the clock gates and one for the
# registers beside the sinks, and both are balanced after the tree is built.
foreach port {reg_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set root [dict get $roots $port]
  foreach kind {gates registers} {
    set members {}
    foreach iterm $sinks($port) {
      if { [is_clock_gate [$iterm getInst]] == ($kind eq "gates") } {
        lappend members $iterm
      }
    }
    if { [llength $members] == 0 } {
      continue
    }
    # the gates are raised to sdlclkp_4 as on core_clk: the lane FIFOs' sdlclkp_2
    # gates drove their 20 registers at 0.79 to 0.92 ns at ss and 558 ps at tt,
    # 440 of route-10b's 739 slew misses (runs/route-11.rst)
    if { $kind eq "gates" } {
      foreach iterm $members {
        [$iterm getInst] swapMaster [master sdlclkp_4]
      }
    }
    lassign [centre $members] x y
    set driver [place_buffer ${port}_$kind clkbuf_16 $x $y]
    [$driver findITerm A] connect [output_net $root]
    move_sinks $members [output_net $driver]
    lappend tree_nets [[output_net $driver] getName]
    lappend balance_points [list $port $driver]
  }
}

foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

# gated branches
# a leaf gate drives its registers directly where they lie close together. Only a gate
# whose registers spread over more than 120 um, or number more than 32, is given to
# the tree builder, which then buffers below it.
set gate_trees 0
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  lassign [centre $loads] x y
  set spread 0
  foreach iterm $loads {
    lassign [iterm_location $iterm] load_x load_y
    set spread [expr {max($spread, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if { [llength $loads] > 32 || $spread > 120 * $microns } {
    lappend tree_nets [$net getName]
    incr gate_trees
  }
}
puts "clock gates buffered below by the tree builder: $gate_trees"
global_connect
puts "clock nets given to the tree builder: [llength $tree_nets]"

# leaf trees
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# trunk placement
# the tree builder moves the driver of every net it was given to the middle of the
# sinks, so the taps are put back on the spine
dict for {tap location} $trunk_places {
  $tap setLocation {*}$location
}

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# group balance
# the groups differ in depth below the trunk, so clkbuf_2 stages are put in front of
# each early tap until the latest register of every group arrives with the latest of
# its clock. Gated registers count with their gate.
proc latest_arrival { iterms } {
  set latest ""
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  return $latest
}

# worst setup slack of the paths that a tap's registers start and end
proc tap_slacks { iterms } {
  set launch 1e9
  set capture 1e9
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach pin_iterm [$inst getITerms] {
      if { [$pin_iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$pin_iterm getMTerm] getName]"]
      if { $pin eq "" } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack eq "" || $slack eq "INF" } {
        continue
      }
      if { [$pin_iterm getIoType] eq "OUTPUT" } {
        set launch [expr {min($launch, $slack)}]
      } elseif { [[$pin_iterm getMTerm] getName] eq "D" } {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  return [list $launch $capture]
}

# registers on paths from the input ports or to the output ports
# sign-off holds their clock arrivals near the mean of all such registers, so their taps
# take every balance stage. Every path to an output port is listed, up to 200 for each.
# Names are compared without the escapes that the database puts before brackets.
proc port_registers {} {
  set names {}
  foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    set ends [find_timing_paths $side $ports -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 200 -unique_paths_to_endpoint]
    set counts {}
    foreach path_end $ends {
      if { $side eq "-from" } {
        set pin [get_property $path_end endpoint]
      } else {
        set pin [get_property $path_end startpoint]
        dict incr counts [get_full_name [get_property $path_end endpoint]]
      }
      if { [$pin is_top_level_port] } {
        continue
      }
      dict set names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
    dict for {port count} $counts {
      if { $count >= 200 } {
        error "output $port has 200 or more paths; its port registers are not all listed"
      }
    }
  }
  return $names
}

# each pass adds stages for 60% of the shortfall, so that it settles from below
# without knowing the stage delay exactly
set stage_delay 0.2
# A stage delays the paths that a tap's registers start and gives the same time to the
# paths that they end. A tap whose registers start paths with less than launch_floor of
# setup slack gets only the stages that bring the two slacks level, but at least those
# that bring its latest register within useful_skew_budget of its clock's latest, so
# that the useful skew stays inside the specification's 0.6 ns core_clk skew limit. A
# tap with a port register is never held back.
set launch_floor 2.0
set useful_skew_budget 0.45
set port_register_names [port_registers]
set port_taps {}
foreach point $balance_points {
  lassign $point clock tap
  foreach iterm [end_sinks $tap] {
    if { [dict exists $port_register_names [string map {\\ {}} [[$iterm getInst] getName]]] } {
      dict set port_taps [$tap getName] 1
      break
    }
  }
}
puts "port registers: [dict size $port_register_names], on [dict size $port_taps] taps that are never held back"
if { [dict size $port_register_names] == 0 } {
  error "no port registers found"
}
set useful_skew_taps 0
set padding {}
for { set pass 0 } { $pass < 6 } { incr pass } {
  sta::worst_slack_cmd max
  set latest_of {}
  set clock_latest {}
  foreach point $balance_points {
    lassign $point clock tap
    set latest [latest_arrival [end_sinks $tap]]
    if { $latest eq "" } {
      puts "no arrival below [$tap getName]"
      continue
    }
    dict set latest_of [$tap getName] $latest
    if { ![dict exists $clock_latest $clock] || $latest > [dict get $clock_latest $clock] } {
      dict set clock_latest $clock $latest
    }
  }
  set inserted 0
  foreach point $balance_points {
    lassign $point clock tap
    if { ![dict exists $latest_of [$tap getName]] } {
      continue
    }
    set early [expr {[dict get $clock_latest $clock] - [dict get $latest_of [$tap getName]]}]
    set count [expr {int(0.6 * $early / $stage_delay)}]
    if { $count > 0 && ![dict exists $port_taps [$tap getName]] } {
      lassign [tap_slacks [end_sinks $tap]] launch capture
      if { $launch < $launch_floor } {
        set allowed [expr {max(0.0, ($launch - $capture) / 2.0, $launch - $launch_floor)}]
        set limit [expr {max(int($allowed / $stage_delay), int(ceil(($early - $useful_skew_budget) / $stage_delay)))}]
        if { $limit < $count } {
          set count $limit
          incr useful_skew_taps
        }
      }
    }
    for { set stage 0 } { $stage < $count } { incr stage } {
      set input [$tap findITerm A]
      if { $input eq "NULL" } {
        set input [$tap findITerm CLK]
      }
      set feed [$input getNet]
      dict incr padding [$tap getName]
      set pad [place_buffer "[$tap getName]_pad[dict get $padding [$tap getName]]" clkbuf_2 {*}[$tap getLocation]]
      $input disconnect
      [$pad findITerm A] connect $feed
      $input connect [output_net $pad]
      incr inserted
    }
  }
  puts "balance pass $pass: [dict map {clock time} $clock_latest {format %.3f $time}], $inserted stages added, $useful_skew_taps taps held back"
  set useful_skew_taps 0
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}

# the taps that stay earliest before their clock's latest register
sta::worst_slack_cmd max
set early_taps {}
foreach point $balance_points {
  lassign $point clock tap
  set latest [latest_arrival [end_sinks $tap]]
  if { $latest ne "" } {
    lappend early_taps [list [$tap getName] $clock $latest]
  }
}
foreach clock [lsort -unique [lmap entry $early_taps {lindex $entry 1}]] {
  set members [lsearch -all -inline -index 1 $early_taps $clock]
  set clock_latest [tcl::mathfunc::max {*}[lmap entry $members {lindex $entry 2}]]
  foreach entry [lrange [lsort -real -index 2 $members] 0 4] {
    lassign $entry name - latest
    puts [format "early tap of %s: %s %.3f ns before the latest%s" $clock $name [expr {$clock_latest - $latest}] \
      [expr {[dict exists $port_taps $name] ? ", port registers" : ""}]]
  }
}
detailed_placement

# port budgets follow the built tree, so the constraints are read again
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold at the fast corner
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -max_passes 5 -repair_tns 100

# hold with scan_en free, so that the shift paths between chain neighbours are mended too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# supplies of the clock and repair buffers
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(STAGE_OUTPUT)
