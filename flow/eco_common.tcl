# steps of the ECO stage (flow/eco.tcl)
set ::clock_tree_built 1
# the stage times the typical corner as well as load.tcl's slow and fast ones:
# eco-6, timed at the slow and fast corners only, missed shift mode's hold on
# scan_in[5] at the typical corner by 27 ps, since from the fast to the typical
# corner the gated clock branch ahead of its flop gains more delay than the
# input's hold cells (runs/eco-8.rst)
rename define_corners define_load_corners
proc define_corners { args } {
  define_load_corners {*}$args typical
  foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner typical $lib
  }
}
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

# parasitics of the routed layout
# the repairs read them from SPEF, with maximum RC at the slow corner, nominal RC at
# the typical one and minimum RC at the fast one, extracted by flow/extract.tcl
# a net that bears the name of an instance, as the clock tree's nets and buffers do,
# loses its inner nodes when the SPEF is read back (STA-1652: the reader takes
# "net:node" for a pin of the instance), and the clock latency then came out
# 1.5 to 3 ns short (runs/eco-3.rst). Such nets take a suffix while the
# parasitics are written and read, and their own names again after.
proc spef_names { step } {
  set block [ord::get_db_block]
  set ::spef_renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
      $net rename "${name}__spef"
      lappend ::spef_renamed $net $name
    }
  }
  puts "nets renamed for the parasitics ($step): [expr {[llength $::spef_renamed] / 2}]"
}
proc own_names {} {
  foreach {net name} $::spef_renamed {
    $net rename $name
  }
}

# extraction re-encodes the wires of the database that it reads, and the
# re-encoding does not keep their geometry: rtl-1's net19260 was joined in the
# round's own extraction and open in the next round's, after the layout had been
# written from an extracted session (runs/extract-1.rst). The layout is therefore
# extracted in a session of its own, and this session reads the SPEF alone.
proc extract_routed { step } {
  spef_names $step
  set base [file rootname $::env(STAGE_OUTPUT)]_${step}
  write_db ${base}_extract.odb
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  set pairs {}
  foreach {corner model} {slow max typical nom fast min} {
    lappend pairs $rules.$model.calibre ${base}_$corner.spef
  }
  exec env STAGE_INPUT=${base}_extract.odb EXTRACT_CORNERS=$pairs \
    openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl >@ stdout 2>@ stderr
  file delete ${base}_extract.odb
  own_names
}
proc read_routed { step } {
  spef_names $step
  set base [file rootname $::env(STAGE_OUTPUT)]_${step}
  foreach {corner model} {slow max typical nom fast min} {
    read_spef -corner $corner ${base}_$corner.spef
  }
  own_names
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}
proc read_routed_parasitics { step } {
  extract_routed $step
  read_routed $step
}

# nets whose extracted resistor network leaves a pin apart from the others
# the annotation report counts a pin once it has a node, so a pin joined only to a
# piece of wire away from the driver passed it (net19260 of rtl-1); a line of the
# SPEF that flow/spef_opens.py cannot read stops the stage
proc open_nets { step } {
  set spef [file rootname $::env(STAGE_OUTPUT)]_${step}_slow.spef
  set report [exec python3 flow/spef_opens.py $spef]
  puts "open nets of the extracted layout ($step): [lindex [split $report "\n"] end]"
  set nets {}
  foreach line [split $report "\n"] {
    if { [regexp {^open (\S+)} $line -> name] } {
      puts $line
      regsub {__spef$} $name {} name
      lappend nets $name
    }
  }
  return $nets
}

# antennas of the input route
# each gate pin that breaks a rule on the input route gets a diode beside it, placed
# with the repairs' new cells, inside its gate's fence (runs/eco-3.rst)
proc antenna_pins { report_file } {
  check_antennas -report_file $report_file
  set pins {}
  set pin {}
  set report [open $report_file]
  while { [gets $report line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [string match {*(VIOLATED)*} $line] && $pin ne "" } {
      dict set pins $pin 1
    }
  }
  close $report
  if { [dict size $pins] == 0 && [file size $report_file] > 0 } {
    error "no violating pin read from $report_file"
  }
  return $pins
}

proc insert_diodes { pins prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes 0
  dict for {name -} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      error "antenna pin $name not found"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master "${prefix}_diode_$diodes"]
    [$diode findITerm DIODE] connect [$iterm getNet]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    if { [$inst getGroup] ne "NULL" } {
      [$inst getGroup] addInst $diode
    }
    incr diodes
  }
  puts "antenna diodes inserted: $diodes"
}

# a cell's master, location and the net on each of its signal pins
proc cell_state { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# repeaters that repair_design stacks behind a driver whose own output slew is over
# its target at any load: each new buffer leaves the violation in place, and the
# resizer buffers again. route-13's runs b, j and k had eight clkbuf_2 within 15 um
# behind _29588_ (a2111oi_0), 1.8 ns on the worst setup path. A new buffer that
# takes its input from a driver within 20 um and drives one pin within 20 um
# serves no wire, and is taken out again.
proc remove_stacked_repeaters {} {
  set block [ord::get_db_block]
  set near 20000
  set stacked {}
  foreach inst [$block getInsts] {
    if { [dict exists $::was [$inst getName]] || ![[$inst getMaster] isCoreAutoPlaceable] } {
      continue
    }
    set a [$inst findITerm A]
    set x [$inst findITerm X]
    if { $a eq "NULL" || $x eq "NULL" || [$a getNet] eq "NULL" || [$x getNet] eq "NULL" } {
      continue
    }
    set in_pins [[$a getNet] getITerms]
    set out_pins [[$x getNet] getITerms]
    if { [llength $in_pins] != 2 || [llength $out_pins] != 2
         || [llength [[$a getNet] getBTerms]] != 0 || [llength [[$x getNet] getBTerms]] != 0 } {
      continue
    }
    lassign [$inst getLocation] bx by
    set close 1
    foreach pin [concat $in_pins $out_pins] {
      if { [$pin getInst] ne $inst } {
        lassign [[$pin getInst] getLocation] px py
        if { abs($px - $bx) + abs($py - $by) > $near } {
          set close 0
        }
      }
    }
    if { $close } {
      lappend stacked [$inst getName]
    }
  }
  puts "stacked repeaters taken out: [llength $stacked]"
  if { [llength $stacked] > 0 } {
    # each cell goes to remove_buffers as an argument of its own: given a list in
    # one argument it found no cell, and then took out every buffer of the design,
    # 650 (route-13), so the count is checked
    set before [llength [$block getInsts]]
    remove_buffers {*}$stacked
    set removed [expr {$before - [llength [$block getInsts]]}]
    if { $removed != [llength $stacked] } {
      error "remove_buffers took out $removed cells for [llength $stacked] stacked repeaters"
    }
  }
}

# every placed cell is locked, so that only new and resized cells move
proc lock_placement {} {
  set block [ord::get_db_block]
  remove_fillers
  set ::locked {}
  set ::was {}
  foreach inst [$block getInsts] {
    dict set ::was [$inst getName] [cell_state $inst]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      dict set ::locked [$inst getName] 1
    }
  }
  set ::cells_before [llength [$block getInsts]]
}

# repairs on the extracted layout
# slew and capacitance first, then setup in func mode, then setup with test_mode set
# so that the reset paths of shift mode are timed against their 10 ns, then hold
# with scan_en free and the scan inputs given shift mode's budget. New and resized
# cells are legalised with every other cell locked, and the wires of their nets are
# taken up for the router. The stage also gives each port a buffer.
# The resizer estimates the nets that it changes from the placement and keeps the
# extracted parasitics of the others. With the extracted parasitics alone, a net
# that a repair splits keeps those of the whole old wire on the piece at its
# driver. With the placement's estimates alone the resizer read setup at +0.380 ns
# and hold at +0.004 ns where the extracted layout stood at -0.204 and -0.214 ns,
# and left both. The global route's parasitics stopped the stage (RSZ-0074, a net
# whose global route reached one of its two pins). repair_design still puts a
# chain of eight clkbuf_2 behind _29588_, an a2111oi_0 whose own output slew at ss
# is over its target at any load, on the worst setup path (route-13).
proc repair_and_legalise { port_buffers } {
  set block [ord::get_db_block]
  if { $port_buffers } {
    # every port meets its logic through a buffer of its own. The buffers go in
    # before the parasitics are estimated: with the global route's parasitics in
    # place the resizer legalised each port buffer as it went, and stopped on a
    # floating-point exception in dpl::Opendp::pointOffMacro (route-13). The port
    # nets keep their extracted parasitics, those of the old wire.
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
  }
  # the resizer estimates each net that it changes from the placement; every other
  # net keeps its extracted parasitics, read again over the estimates
  estimate_parasitics -placement
  puts "timing on the placement's parasitics:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  read_routed before
  unset_case_analysis [get_ports {scan_en test_mode}]
  # no 1x buffer or delay cell as a repeater: route-10b's ECO left a clkbuf_1
  # driving 0.7 mm at 2.76 ns
  set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
  set_dont_use [concat {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1} $delay_cells]
  # a repeater every 600 um of estimated wire at most: the resizer judges a net's slew on
  # its Steiner tree, and a routed net that runs much longer is not split. net26216,
  # from wire26217 (buf_12) to u_ring.u_bank5.u_sram/addr0[2], carried 0.33 pF of
  # routed wire and reached 1.376 ns at ss, unrepaired (route-16).
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
  unset_dont_use $delay_cells
  remove_stacked_repeaters
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # func mode is repaired to 0.3 ns of setup slack and test mode to 0.1 ns: the resizer
  # times each net that it changes on its placement estimate, which can read better than
  # the net's route
  repair_timing -setup -setup_margin 0.3 -max_passes 5
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.1 -max_passes 5
  set_case_analysis 0 [get_ports test_mode]
  # the scan inputs' hold budget of shift mode, against each chain's clock
  set shift_sdc [open constraints/shift.sdc]
  set chain_clocks {}
  regexp -line {^set chain_clocks \{([^\}]*)\}} [read $shift_sdc] -> chain_clocks
  close $shift_sdc
  if { [llength $chain_clocks] != [llength [get_ports scan_in*]] } {
    error "constraints/shift.sdc gives [llength $chain_clocks] chain clocks for [llength [get_ports scan_in*]] scan inputs"
  }
  set chain 0
  foreach clock $chain_clocks {
    set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    incr chain
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  puts "timing after the repairs:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # resized cells are legalised too, since a larger cell can overlap its neighbour
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::locked $name] && [lindex [dict get $::was $name] 0] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
    }
  }
  # a reach of 1,000 um across and 200 um up or down, since with the default reach
  # (500 sites and 100 rows) a resized flop in a full fence found no site (DPL-0036,
  # runs/eco-3.rst)
  detailed_placement -max_displacement {1000 200}
  foreach inst [$block getInsts] {
    if { [dict exists $::locked [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  # the wires of every net on a new, resized or moved cell, or on a cell whose pins
  # changed nets, are taken up, with those of the nets that the cell had before.
  # The routing stage's wires stay on every other net, so a net that lost a pin to
  # a swap, a clone or a buffer keeps no wire to it: route-13's route stopped with
  # DRT-0206 on net18216, whose wire ended at a pin that it no longer held.
  set changed {}
  set kinds {new 0 master 0 location 0 pins 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if { [dict exists $::was $name] && [dict get $::was $name] eq $state } {
      continue
    }
    if { ![dict exists $::was $name] } {
      dict incr kinds new
      set nets [dict values [lindex $state 2]]
    } else {
      lassign [dict get $::was $name] master location pins
      set nets {}
      if { $master ne [lindex $state 0] || $location ne [lindex $state 1] } {
        # the cell's pins lie elsewhere: every net on it, before and now
        dict incr kinds [expr {$master ne [lindex $state 0] ? "master" : "location"}]
        lappend nets {*}[dict values $pins] {*}[dict values [lindex $state 2]]
      } else {
        # only the nets of the pins that changed, before and now
        dict incr kinds pins
        dict for {pin net_name} [lindex $state 2] {
          if { ![dict exists $pins $pin] || [dict get $pins $pin] ne $net_name } {
            lappend nets $net_name
          }
        }
        dict for {pin net_name} $pins {
          if { ![dict exists [lindex $state 2] $pin] || [dict get [lindex $state 2] $pin] ne $net_name } {
            lappend nets $net_name
          }
        }
      }
    }
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if { $net ne "NULL" } {
        dict set changed $net_name $net
      }
    }
  }
  dict for {name net} $changed {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the guides come from a new global route of every net, at the layers' full
  # capacity. The incremental global route of route-12 and route-13's first ECO
  # stages sent place21099's net, 600 um from u_ring.u_bank5.u_sram/addr1[3], along
  # guides about 3 mm long by the die's south and west margins, and it missed its
  # slew limit by 2.9 ns. A new route at the routing stage's 20% reduction still
  # reported congestion (GRT-0115), dropped the spacing rule of two clock rib nets
  # (GRT-0273) and gave net26587 4.1 mm of guides for pins 364 um apart (route-13).
  # The routing stage's wires stand for most of the demand that the reduction holds
  # back room for, and nets that keep their wires are not routed again from these
  # guides, since the router's first iterations route only the nets without wires.
  set_global_routing_layer_adjustment met1-met4 0.0
  global_route -allow_congestion -congestion_report_file $::env(FLOW_DIR)/logs/5_3_congestion.rpt
  puts "cells added: [expr {[llength [$block getInsts]] - $::cells_before}], nets routed again: [dict size $changed]"
  puts "cells changed: $kinds"
}

# detailed route, antennas and fill
# the route stops after iteration 8. On the routing stage's wires it reached 21
# faults at iteration 7 and 20 later, and at iteration 17 it stopped
# with DRT-1231 on an SRAM output pin whose access points fell outside the
# routing window that held its pin (route-13). The full route of route-12 moved
# from 35 to 22 faults over its last 40 iterations.
# The stage has no antenna round after its route. repair_antennas' round stopped
# twice: on DRT-0352 in route-12, and in route-13 on GRT-0183, a heap underflow
# in the maze of its incremental global route, which had also dropped the spacing
# rule of two clock rib nets (GRT-0273). A round of one diode at each violating
# pin, new guides and the router again in the same session left the 54 antenna
# nets as they were and the 56 diodes unconnected (route-13).
# The router can read a kept wire as not reaching its pin and then find no access
# point for that pin in its window: route-14's routing-stage database stopped a
# fresh router at iteration 0 on u_status.status_events[0]'s RESET_B, whose net
# kept its wire (DRT-1231), and the same route went through once that net's wire
# was taken up. The stage takes up the wire of the net that the router names and
# routes again, at most five times.
proc route_and_fill { step } {
  set block [ord::get_db_block]
  set log $::env(FLOW_DIR)/logs/${step}_route.log
  set route [list detailed_route -droute_end_iter 8 -output_drc $::env(FLOW_DIR)/logs/${step}_drc.rpt -verbose 1]
  set attempts 0
  while { [catch { tee -file $log $route } message] } {
    set text [read [set file [open $log]]]
    close $file
    if { $message ne "DRT-1231" || [incr attempts] > 5
         || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> name pin] } {
      error $message
    }
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "wire of [$net getName] taken up at $name/$pin, route started again"
  }
  check_antennas -report_file $::env(FLOW_DIR)/logs/${step}_antennas.rpt
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement
}
