# insertion delay, skew, clock-path slew, Gray bus delay and spread, and the capture
# registers' lead on clk1, for one mode at one corner on the extracted layout
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design raritan_dmr
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0
set out [open $::env(OUT) w]

# one line per figure: mode, corner, name, value in ns, bound and verdict
proc figure { name value { bound "" } } {
  global out failures mode corner
  if { $value eq "" } {
    puts $out "$mode $corner $name unread"
    incr failures
    return
  }
  set verdict pass
  if { $bound eq "" } {
    set bound -
  } elseif { ([string match <=* $bound] && $value > [string range $bound 2 end])
             || ([string match >=* $bound] && $value < [string range $bound 2 end]) } {
    set verdict fail
    incr failures
  }
  puts $out [format "%s %s %s %.3f %s %s" $mode $corner $name $value $bound $verdict]
}

proc fault { text } {
  global out failures mode corner
  puts $out "$mode $corner $text"
  incr failures
}

# synchronizer inputs reached from a pin through buffers and inverters
proc synchronizer_inputs { pin } {
  set found {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [regexp {__(buf|clkbuf|inv|clkinv)_} $master] } {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found {*}[synchronizer_inputs $output]
        }
      } elseif { [string match *stage1* [get_full_name $cell]] && [get_property $load lib_pin_name] eq "D" } {
        lappend found $load
      }
    }
  }
  return $found
}

proc pin_of { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  return ""
}

# arrival in ns of a rising clock edge, or of either data edge, late or early
proc arrival { pin side { edges {rise} } } {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if { $found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found) } {
      set found $time
    }
  }
  return $found
}

# insertion delay and skew
# every edge-triggered register and every SRAM clock pin of the clock is a sink. The
# mean takes each sink midway between its early and late arrival.
set macro_pins [get_pins -quiet u_ring.u_bank*.u_sram/clk*]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
  if { $name eq "core_clk" } {
    set sinks [concat $sinks $macro_pins]
  }
  set sinks [lsort -unique $sinks]
  set late {}
  set early {}
  set middle 0.0
  foreach pin $sinks {
    set latest [arrival $pin max]
    set earliest [arrival $pin min]
    if { $latest eq "" || $earliest eq "" } {
      fault "$name no arrival at [get_full_name $pin]"
      continue
    }
    lappend late $latest
    lappend early $earliest
    set middle [expr {$middle + ($latest + $earliest) / 2.0}]
  }
  set count [llength $late]
  set sink_count($name) $count
  puts $out "$mode $corner $name sinks $count"
  if { $count == 0 } {
    figure ${name}_insertion_latest_ns ""
    continue
  }
  set insertion_bound [expr {$name eq "core_clk" ? "<=3.0" : ""}]
  set skew_bound [expr {$name eq "core_clk" ? "<=0.6" : ([string match lane_clk* $name] ? "<=0.5" : "")}]
  set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  figure ${name}_insertion_earliest_ns [tcl::mathfunc::min {*}$early]
  figure ${name}_insertion_latest_ns [tcl::mathfunc::max {*}$late] $insertion_bound
  figure ${name}_insertion_mean_ns [expr {$middle / $count}]
  figure ${name}_skew_ns [expr {max($late_skew, $early_skew)}] $skew_bound
}

# clock-path slew
# every pin from the clock port through buffers, inverters and clock gates to the sinks,
# against the design's limit in the SDC
set slew_limit ""
foreach sdc $::env(SDC) {
  set file [open $sdc]
  regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $file] -> slew_limit
  close $file
}

proc tree_pins { pin } {
  set found [list $pin]
  set nets [get_nets -quiet -of_objects $pin]
  if { [llength $nets] == 0 || $nets eq "NULL" } {
    set nets [get_nets -quiet [get_full_name $pin]]
  }
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend found $load
      set cell [get_cells -of_objects $load]
      if { [regexp {__(buf|clkbuf|inv|clkinv|sdlclkp|dlclkp)_} [get_property $cell ref_name]] } {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found {*}[tree_pins $output]
        }
      }
    }
  }
  return $found
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set count 0
  foreach source [get_property $clock sources] {
    foreach pin [tree_pins $source] {
      set value [get_property $pin slew_max]
      if { $value ne "" && ($worst eq "" || $value > $worst) } {
        set worst $value
      }
      incr count
    }
  }
  puts $out "$mode $corner $name tree_pins $count"
  if { $count <= $sink_count($name) } {
    fault "$name clock tree traced to $count pins, fewer than its sinks"
  }
  if { $slew_limit eq "" } {
    fault "$name clock slew limit unread"
    set slew_limit 0.0
  }
  figure ${name}_clock_slew_ns $worst "<=$slew_limit"
}

# Gray buses
# launch is the pointer register's clock pin, arrival is at the first synchronizer flop
foreach lane {0 1 2 3} {
  foreach bus {wr_ptr_gray rd_ptr_gray} {
    set delays {}
    set latest {}
    set earliest {}
    set bits 0
    foreach flop [get_cells -quiet "u_lane_fifo$lane.$bus*"] {
      set launch [pin_of $flop CLK]
      set output [pin_of $flop Q]
      set targets [synchronizer_inputs $output]
      if { [llength $targets] != 1 } {
        fault "lane$lane $bus [get_full_name $flop] reaches [llength $targets] synchronizer inputs"
        continue
      }
      set target [lindex $targets 0]
      set start [arrival $launch max]
      set stop [arrival $target max {rise fall}]
      set first [arrival $target min {rise fall}]
      if { $start eq "" || $stop eq "" || $first eq "" } {
        fault "lane$lane $bus [get_full_name $flop] unread"
        continue
      }
      lappend delays [expr {$stop - $start}]
      lappend latest $stop
      lappend earliest $first
      incr bits
    }
    if { $bits != 5 } {
      fault "lane$lane $bus found $bits of 5 bits"
      continue
    }
    figure lane${lane}_${bus}_delay_ns [tcl::mathfunc::max {*}$delays] <=5.0
    figure lane${lane}_${bus}_spread_ns [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}] <=1.5
  }
}

# capture registers against clk1
# the macro does not hold dout1, so every capture register of a bank must be clocked at
# least the 50 ps hold uncertainty ahead of clk1. Late is compared with late and early with
# early, because the two share the whole trunk and a late against an early arrival would
# count its derate twice.
foreach bank {0 1 2 3 4 5 6 7 8 9} {
  set clk1 [get_pins -quiet u_ring.u_bank$bank.u_sram/clk1]
  set lead ""
  foreach flop [get_cells -quiet "u_ring.u_bank$bank.cap_data*"] {
    foreach side {max min} {
      set capture [arrival [pin_of $flop CLK] $side]
      set read_clock [expr {[llength $clk1] == 1 ? [arrival $clk1 $side] : ""}]
      if { $capture ne "" && $read_clock ne "" && ($lead eq "" || $read_clock - $capture < $lead) } {
        set lead [expr {$read_clock - $capture}]
      }
    }
  }
  figure bank${bank}_capture_lead_ns $lead >=0.05
}

close $out
if { $failures > 0 } {
  puts "clock report: $failures failures"
  exit 1
}
