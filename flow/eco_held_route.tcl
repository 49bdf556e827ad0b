# route of the nets that an ECO round after the first changed
# every other net becomes special and keeps its wires as special wires, which the
# router takes as fixed shapes, so that it neither reads them back nor moves them
# (runs/eco-5.rst). The session starts from DEF, as the patched database is not
# routed here.
source flow/read_def.tcl
source flow/route_layers.tcl

# route guides
# under overflow the incremental global route sends some changed nets on detours of
# several millimetres (net25299: two pins 225 um apart, guides across 1,463 um and a
# route of 2,886 um, whose slew of 10 ns set the worst setup path of the
# assembled layout, runs/eco-5.rst). A net whose guides span more than twice its pins' half-perimeter
# and 100 um is given one guide over its pins' box on each routing layer instead,
# with its pin access guides kept, so that the router takes the direct path, short
# of tracks or not.
set block [ord::get_db_block]
set gcell 6900
proc snap_down { value } { expr {($value / $::gcell) * $::gcell} }
proc snap_up { value } { expr {(($value + $::gcell - 1) / $::gcell) * $::gcell} }
set guides {}
set name {}
set channel [open $::env(HELD_GUIDES)]
while { [gets $channel line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 && $fields ni {( )} } {
    set name [lindex $fields 0]
    dict set guides $name {}
  } elseif { [llength $fields] == 5 } {
    dict lappend guides $name $fields
  } elseif { $fields ni {( )} } {
    error "$::env(HELD_GUIDES): line not read: $line"
  }
}
close $channel

# a net that the incremental global route left without guides, which happens
# when the round starts from a layout read from DEF, is routed over its pins' box
# (runs/eco-6.rst)
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
       && ![dict exists $guides [$net getName]] } {
    dict set guides [$net getName] {}
    incr unguided
  }
}
puts "nets without guides: $unguided"

set direct 0
set out [open [file rootname $::env(HELD_OUTPUT)].guide w]
dict for {name boxes} $guides {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "guides for net $name, which the layout does not hold"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  if { [$net getWire] eq "NULL" && [llength $pins] >= 2 } {
    set px0 [lindex [lsort -integer [lmap p $pins {$p xMin}]] 0]
    set py0 [lindex [lsort -integer [lmap p $pins {$p yMin}]] 0]
    set px1 [lindex [lsort -integer [lmap p $pins {$p xMax}]] end]
    set py1 [lindex [lsort -integer [lmap p $pins {$p yMax}]] end]
    set pin_span [expr {$px1 - $px0 + $py1 - $py0}]
    set guide_span 0
    if { [llength $boxes] > 0 } {
      set gx0 [lindex [lsort -integer [lmap b $boxes {lindex $b 0}]] 0]
      set gy0 [lindex [lsort -integer [lmap b $boxes {lindex $b 1}]] 0]
      set gx1 [lindex [lsort -integer [lmap b $boxes {lindex $b 2}]] end]
      set gy1 [lindex [lsort -integer [lmap b $boxes {lindex $b 3}]] end]
      set guide_span [expr {$gx1 - $gx0 + $gy1 - $gy0}]
    }
    if { [llength $boxes] == 0 || $guide_span > 2 * $pin_span + 100000 } {
      set x0 [snap_down $px0]
      set y0 [snap_down $py0]
      set x1 [snap_up $px1]
      set y1 [snap_up $py1]
      set kept {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1 layer
        if { $layer eq "li1" } {
          lappend kept $box
        }
      }
      if { [llength $boxes] == 0 } {
        foreach pin $pins {
          lappend kept [list [snap_down [$pin xMin]] [snap_down [$pin yMin]] \
            [snap_up [$pin xMax]] [snap_up [$pin yMax]] li1]
        }
      }
      foreach layer {met1 met2 met3 met4} {
        lappend kept [list $x0 $y0 $x1 $y1 $layer]
      }
      set boxes $kept
      incr direct
    }
  }
  puts $out $name
  puts $out "("
  foreach box $boxes {
    puts $out [join $box " "]
  }
  puts $out ")"
}
close $out
puts "nets given a direct guide: $direct"
read_guides [file rootname $::env(HELD_OUTPUT)].guide

set held 0
set shapes 0
set free 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      incr free
      continue
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  # the route guides of a held net would be checked against pins that it no longer
  # routes to (DRT-0218)
  $net clearGuides
  $net setSpecial
  incr held
}
puts "nets held: $held with $shapes shapes; nets to route: $free"
if { $free == 0 } {
  error "no net left to route"
}

# iterations 0 to 6: the violations fell from 69,498 to 28,431 over these, and to
# 20,856 after twenty, which took two hours (runs/eco-5.rst)
set iterations 6
if { [info exists ::env(HELD_ITERATIONS)] } {
  set iterations $::env(HELD_ITERATIONS)
}
detailed_route -output_drc $::env(HELD_DRC) \
  -droute_end_iter $iterations -verbose 1
write_def $::env(HELD_OUTPUT)
