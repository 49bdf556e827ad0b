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
    if { [regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|clkdlybuf4s50)_} [[[$load getInst] getMaster] getName]] } {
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

# core_clk sink groups
# each bank's clk1 and capture registers form one group, and every other sink is
# grouped by region, with the clock gates apart from the registers
set groups {}
set bank_of {}
foreach macro $macros {
  dict set bank_of [regsub {\.[^.]+$} [$macro getName] ""] [$macro getName]
}
foreach iterm $sinks(core_clk) {
  set inst [$iterm getInst]
  set name [$inst getName]
  set group ""
  if { [[$inst getMaster] getType] eq "BLOCK" && [[$iterm getMTerm] getName] eq "clk1" } {
    set group "[regsub {^.*\.} [regsub {\.[^.]+$} $name ""] ""]_capture"
  } else {
    dict for {prefix macro_name} $bank_of {
      if { [string match "$prefix.cap_data*" $name] } {
        set group "[regsub {^.*\.} $prefix ""]_capture"
      }
    }
  }
  if { $group eq "" } {
    lassign [region_of $iterm] column side
    set kind [expr {[is_clock_gate $inst] ? "gates" : "registers"}]
    set group "column${column}_${side}_$kind"
  }
  dict lappend groups $group $iterm
}

# core_clk trunk
# the root drives the feed up the entry channel to two spine buffers at the band,
# and each spine is one long net along the band that carries the taps of its side,
# so that the taps on one side see nearly the same delay
set root [dict get $roots core_clk]
set root_x [lindex [$root getLocation] 0]
set spine_y [expr {$band_bottom + 4 * [[master clkbuf_16] getHeight]}]
foreach side {west east} {
  set spine($side) [place_buffer core_clk_${side}_spine clkbuf_16 $root_x $spine_y]
  [$spine($side) findITerm A] connect [output_net $root]
  lappend trunk_nets [output_net $spine($side)]
}
set entry_column 0
set index 0
foreach centre $column_centres {
  if { abs($centre - $root_x) < abs([lindex $column_centres $entry_column] - $root_x) } {
    set entry_column $index
  }
  incr index
}

# taps
# a clkbuf_8 tap on the spine drives each group net, which the tree builder then
# builds. A capture group has no tree but a clkbuf_16 beyond its farthest capture
# register, so that clk1 is the last pin on its net and no capture register is
# clocked after it.
set tree_nets {}
set balance_points {}
set trunk_places {}
dict for {group iterms} $groups {
  lassign [centre $iterms] x y
  if { [string match *_capture $group] } {
    set column [lindex [region_of [lindex $iterms 0]] 0]
    set far $y
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      if { $y > $band_top } {
        set far [expr {max($far, [$box yMax] + [[master clkbuf_16] getHeight])}]
      } else {
        set far [expr {min($far, [$box yMin] - 2 * [[master clkbuf_16] getHeight])}]
      }
    }
    set y $far
  } else {
    regexp {column([0-9]+)} $group -> column
  }
  set side [expr {$column < $entry_column ? "west" : "east"}]
  set tap [place_buffer core_clk_tap_$group clkbuf_8 [lindex $column_centres $column] $band_middle]
  [$tap findITerm A] connect [output_net $spine($side)]
  dict set trunk_places $tap [$tap getLocation]
  if { [string match *_capture $group] } {
    lappend trunk_nets [output_net $tap]
    set driver [place_buffer core_clk_$group clkbuf_16 $x $y]
    [$driver findITerm A] connect [output_net $tap]
    move_sinks $iterms [output_net $driver]
  } else {
    move_sinks $iterms [output_net $tap]
    lappend tree_nets [[output_net $tap] getName]
  }
  lappend balance_points [list core_clk $tap]
}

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
# with a list of nets, the tree builder builds only those, so every clock gate's
# output is listed beside the group nets. Left unbuilt, a gate driving its 32
# registers alone reached a 0.92 ns slew.
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
puts "clock nets given to the tree builder: [llength $tree_nets]"

# leaf trees
repair_clock_inverters
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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

# each pass adds stages for 60% of the shortfall, so that it settles from below
# without knowing the stage delay exactly
set stage_delay 0.2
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
    for { set stage 0 } { $stage < $count } { incr stage } {
      set input [$tap findITerm A]
      set feed [$input getNet]
      dict incr padding [$tap getName]
      set pad [place_buffer "[$tap getName]_pad[dict get $padding [$tap getName]]" clkbuf_2 {*}[$tap getLocation]]
      $input disconnect
      [$pad findITerm A] connect $feed
      $input connect [output_net $pad]
      incr inserted
    }
  }
  puts "balance pass $pass: [dict map {clock time} $clock_latest {format %.3f $time}], $inserted stages added"
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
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
