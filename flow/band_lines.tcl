# band lines
# nets crossing each vertical line of the core, counted from the placed pins, against
# the free horizontal tracks that the global router gives that line with the grid in
# place (flow/band_capacity.tcl), and nets that join cells in two channels of one
# macro row
proc band_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc band_place_of { x y boxes band_bottom band_top } {
  if { $y >= $band_bottom && $y <= $band_top } {
    return band
  }
  set row [expr {$y > $band_top ? "north" : "south"}]
  set index 0
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box lx ly ux uy
    if { ($row eq "north") == ($ly > $band_top) || ($row eq "south") == ($uy < $band_bottom) } {
      if { $x < $lx } {
        return "${row}_$index"
      }
      incr index
    }
  }
  return "${row}_$index"
}

proc band_crossings { step_um } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [band_macro_boxes]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach box $boxes {
    lassign $box lx ly ux uy
    if { $ly > $middle } {
      set band_top [expr {min($band_top, $ly)}]
    } else {
      set band_bottom [expr {max($band_bottom, $uy)}]
    }
  }
  set step [ord::microns_to_dbu $step_um]
  set lines [expr {[$core dx] / $step}]
  for {set index 0} {$index <= $lines} {incr index} {
    set crossing($index) 0
  }
  set two_sided 0
  set examples {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
      continue
    }
    set xs {}
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if { [[$inst getMaster] isBlock] } {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      } else {
        set place [band_place_of $x $y $boxes $band_bottom $band_top]
        if { $place ne "band" } {
          dict set places [lindex [split $place _] 0] $place 1
        }
      }
      lappend xs $x
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    dict for {row found} $places {
      if { [dict size $found] > 1 } {
        incr two_sided
        if { [llength $examples] < 5 } {
          lappend examples [$net getName]
        }
      }
    }
    set low [expr {(int([tcl::mathfunc::min {*}$xs]) - [$core xMin]) / $step + 1}]
    set high [expr {(int([tcl::mathfunc::max {*}$xs]) - [$core xMin]) / $step}]
    for {set index $low} {$index <= $high} {incr index} {
      incr crossing($index)
    }
  }
  set result {}
  for {set index 0} {$index <= $lines} {incr index} {
    lappend result [expr {[$core xMin] + $index * $step}] $crossing($index)
  }
  return [list $result $two_sided $examples]
}

# free horizontal tracks of the vertical line at x, from the band capacity stage
proc band_line_capacity { x } {
  global band_capacity
  if { ![info exists band_capacity] } {
    set band_capacity {}
    set file [open $::env(BAND_CAPACITY)]
    while { [gets $file line] >= 0 } {
      lappend band_capacity {*}$line
    }
    close $file
  }
  set free 0
  foreach {grid_x tracks} $band_capacity {
    if { $grid_x <= $x } {
      set free $tracks
    }
  }
  return $free
}

proc report_band_lines { crossings } {
  lassign $crossings lines two_sided examples
  set worst 0.0
  set worst_line ""
  set over 0
  set table {}
  foreach {x nets} $lines {
    set capacity [band_line_capacity $x]
    if { $capacity == 0 } {
      error "no capacity read for the line at x [ord::dbu_to_microns $x] um"
    }
    set share [expr {100.0 * $nets / $capacity}]
    if { $share > $worst } {
      set worst $share
      set worst_line [list $x $nets $capacity]
    }
    if { $share >= 80.0 } {
      incr over
    }
    lappend table [format "line x %7.1f um: %5d placed nets crossing, %5d free tracks (%.0f%%)" \
      [ord::dbu_to_microns $x] $nets $capacity $share]
  }
  foreach line $table {
    puts $line
  }
  lassign $worst_line x nets capacity
  puts [format "band lines: worst at x %.1f um, %d nets against a capacity of %d (%.1f%%), %d lines at 80%% or more" \
    [ord::dbu_to_microns $x] $nets $capacity $worst $over]
  puts "nets joining cells in two channels of one macro row: $two_sided [join $examples { }]"
}
