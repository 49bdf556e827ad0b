define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the block's budgets count from the mean clock arrival at its registers, which only a
# session with the layout knows, so the written constraints carry it as a number
set written $::env(FULL_SDC)
write_sdc -no_timestamp -digits 4 $written

foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean($name,max) [mean_clock_arrival $name slow]
  set mean($name,min) [mean_clock_arrival $name fast]
  puts [format "%s mean arrival %.4f ns slow, %.4f ns fast" $name $mean($name,max) $mean($name,min)]
}

# port delays
# a delay against a register's clock pin becomes a delay against the clock at its port,
# shifted by the mean arrival: the slow corner's for -max, the fast corner's for -min
proc port_delay { line } {
  global mean
  if { ![regexp {^(set_(input|output)_delay) ([-0-9.e]+) (.*)$} $line -> command direction value options] } {
    error "port delay not understood: $line"
  }
  set reference {-reference_pin \[get_pins \{[^\}]*\}\] }
  if { ![regexp $reference $options] } {
    return [list $line]
  }
  regsub -- $reference $options {} options
  if { ![regexp {\-clock \[get_clocks \{?([A-Za-z0-9_]+)\}?\]} $options -> clock] } {
    error "port delay without a clock: $line"
  }
  set sides [regexp -inline -- {-(min|max)\M} $options]
  if { $sides eq "" } {
    set sides {max min}
    set template "$options"
  } else {
    set sides [lindex $sides 1]
    regsub -- " -$sides\\M" $options {} template
  }
  set lines {}
  foreach side $sides {
    set shift [expr {$direction eq "input" ? $mean($clock,$side) : -$mean($clock,$side)}]
    lappend lines [format "%s %.4f -%s %s" $command [expr {$value + $shift}] $side $template]
  }
  return $lines
}

# kept lines
# clocks, uncertainty, case analysis at the ports, port delays and the exceptions that
# name only ports and clocks, such as those of the asynchronous reset pins; anything that
# names an inner pin, cell or net, and the block's own environment, derates and limits,
# is left out
set input [open $written]
set text [string map [list "\\\n" ""] [read $input]]
close $input
set output [open $::env(STAGE_OUTPUT) w]
set kept 0
set dropped 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string match #* $line] } {
    continue
  }
  set command [lindex [split $line] 0]
  if { $command in {set_input_delay set_output_delay} } {
    foreach port_line [port_delay $line] {
      puts $output $port_line
      incr kept
    }
  } elseif { $command in {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                           set_clock_groups set_case_analysis set_clock_transition
                           set_false_path set_max_delay set_min_delay set_multicycle_path}
             && ![regexp {get_pins|get_cells|get_nets} $line] } {
    puts $output $line
    incr kept
  } else {
    incr dropped
  }
}
close $output
puts "constraints for hand-off: $kept lines kept, $dropped left out"
