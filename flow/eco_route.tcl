# second and third ECO rounds, each on the layout of the round before
# the first round routes every net again, so its repairs were made on wires that
# no longer stand; these rounds repair on the route that stands and route only the
# nets that they change, with diodes at the pins that break an antenna rule on that
# route (runs/eco-4.rst, runs/eco-6.rst). The router misreads some wires of its own bounded route
# (DRT-1010), so the changed nets are routed in a session of their own, in which
# every other net's wires stand as special wires, and their wiring is spliced into
# the patched layout (runs/eco-5.rst).
source flow/eco_common.tcl
set block [ord::get_db_block]
set step [file rootname [file tail $::env(STAGE_OUTPUT)]]

# the pins of each routed net
# besides new, resized and moved cells, the repairs swap the inputs of a cell and
# move loads between nets; a wire kept across such a change reached the router
# with a segment between its old and new pins (DRT-1010, runs/eco-4.rst)
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# the input route is extracted before the diodes: a diode stands on its gate's pin
# until the repairs legalise it, and there it touches wires, which stops the
# extraction (ODB-0390 on rtl-3, runs/extract-1.rst); the nets that take a diode
# are routed again in any case, since their pins change
extract_routed before

set diode_pins [antenna_pins $::env(FLOW_DIR)/logs/${step}_antennas_before.rpt]
lock_placement
insert_diodes $diode_pins [regsub {^[0-9]_[0-9]_} $step {}]

# nets that the repairs change are estimated from placement, since without an
# estimate they fell back to wire load (EST-0027) and the new buffers were sized
# for wires far shorter than their routes (runs/eco-6.rst). Every other net keeps
# its extracted parasitics. The estimate follows the diodes, since edits made after
# it stop the repairs (EST-0104).
estimate_parasitics -placement
read_routed before

# nets that the layout leaves open at a pin
# in rtl-1 the net of place19260 was open at two pins after the second round: its
# wires had been re-encoded by extractions in the sessions that wrote the layout
# (runs/extract-1.rst). The rounds now extract in a session of their own, and any net
# still open, by the annotation report or by its extracted resistor network, is
# routed again.
# the reports print instance names without the escapes that the database keeps
proc pin_net { name } {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set slash [string last / $name]
  if { $slash < 0 } {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string range $escaped 0 [string last / $escaped]-1]]
    }
    if { $inst eq "NULL" } {
      error "pin $name not found"
    }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  if { $term eq "NULL" } {
    error "pin $name not found"
  }
  return [$term getNet]
}
set reroute {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found [0-9]+ partially unannotated drivers} $annotation] } {
  error "no count of partially annotated drivers in the annotation report"
}
set partial 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found [0-9]+ partially unannotated drivers} $line] } {
    set partial 1
  } elseif { [regexp {^Found } $line] } {
    set partial 0
  } elseif { $partial && [regexp {^ (\S+)$} $line -> pin] } {
    dict set reroute [[pin_net $pin] getName] open
  }
}

foreach name [open_nets before] {
  if { [$block findNet $name] eq "NULL" } {
    error "open net $name of the extracted layout not found"
  }
  dict set reroute $name open
}

repair_and_legalise 0

# nets over a capacitance limit after the repairs
# the net of _55764_ in rtl-1, two pins 155 um apart, had been routed round the
# overflow with 550 fF of wire, which the repairs cannot buffer on its extracted
# parasitics; such nets are routed again over their pins' box
with_output_to_variable violators { report_check_types -max_capacitance -violators }
foreach line [split $violators "\n"] {
  if { [regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] } {
    set net [pin_net $pin]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $reroute [$net getName]] } {
      dict set reroute [$net getName] capacitance
    }
  }
}
puts "nets routed again, open or over a capacitance limit: $reroute"
dict for {name reason} $reroute {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set taken 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getWire] ne "NULL"
       && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]) } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "wires taken up on nets whose pins changed: $taken"

# the patched layout, its route guides and the nets left to route
set base [file rootname $::env(STAGE_OUTPUT)]
write_def ${base}_patched.def
write_guides ${base}_patched.guide
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    incr unrouted
  }
}
puts "nets to route: $unrouted"

# the changed nets' route, with every other wire held
set threads [ord::thread_count]
set env(DEF_INPUT) ${base}_patched.def
set env(HELD_GUIDES) ${base}_patched.guide
set env(HELD_OUTPUT) ${base}_routed.def
set env(HELD_DRC) $::env(FLOW_DIR)/logs/${step}_held_route_drc.rpt
exec openroad -no_init -threads $threads -exit flow/eco_held_route.tcl >@ stdout 2>@ stderr

# the routed nets' wiring spliced into the patched layout
# DEF nets: an entry begins with "- name" and ends with the line that ends in ";"
proc def_net_entries { file } {
  set entries {}
  set in_nets 0
  set entry {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { !$in_nets } {
      if { [regexp {^NETS [0-9]+ ;} $line] } {
        set in_nets 1
      }
      continue
    }
    if { [string match {END NETS*} $line] } {
      break
    }
    append entry $line "\n"
    if { [regexp {;\s*$} $line] } {
      if { ![regexp {^\s*- (\S+)} $entry -> name] } {
        error "$file: net entry without a name: [string range $entry 0 80]"
      }
      dict set entries $name $entry
      set entry {}
    }
  }
  close $channel
  if { !$in_nets } {
    error "$file: no NETS section"
  }
  return $entries
}
set routed {}
dict for {name entry} [def_net_entries ${base}_routed.def] {
  if { [string match {*+ ROUTED*} $entry] } {
    dict set routed $name $entry
  }
}
set in [open ${base}_patched.def]
set out [open ${base}_spliced.def w]
set in_nets 0
set entry {}
set spliced 0
while { [gets $in line] >= 0 } {
  if { !$in_nets } {
    puts $out $line
    if { [regexp {^NETS [0-9]+ ;} $line] } {
      set in_nets 1
    }
    continue
  }
  if { [string match {END*} $line] && $entry eq "" } {
    set in_nets 0
    puts $out $line
    continue
  }
  append entry $line "\n"
  if { [regexp {;\s*$} $line] } {
    regexp {^\s*- (\S+)} $entry -> name
    if { [dict exists $routed $name] } {
      if { [string match {*+ ROUTED*} $entry] } {
        error "net $name is routed in the patched layout and in the held route"
      }
      puts -nonewline $out [dict get $routed $name]
      incr spliced
    } else {
      puts -nonewline $out $entry
    }
    set entry {}
  }
}
close $in
close $out
puts "nets spliced: $spliced of [dict size $routed] routed, $unrouted to route"
if { $spliced != [dict size $routed] } {
  error "[expr {[dict size $routed] - $spliced}] routed nets not found in the patched layout"
}
if { $spliced != $unrouted } {
  error "[expr {$unrouted - $spliced}] nets left without a route"
}

# the spliced layout: antennas, fill, parasitics
set env(DEF_INPUT) ${base}_spliced.def
set env(DEF_OUTPUT) ${base}_spliced.odb
set env(GUIDE_INPUT) ${base}_routed.guide
exec openroad -no_init -threads $threads -exit flow/def_to_odb.tcl >@ stdout 2>@ stderr
set env(STAGE_INPUT) ${base}_spliced.odb
exec openroad -no_init -threads $threads -exit flow/eco_assemble.tcl >@ stdout 2>@ stderr
