source flow/load.tcl
estimate_parasitics -placement

# slack per clock, setup at the slow corner and hold at the fast one
foreach clock {core_clk reg_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  foreach {check scene} {max slow min fast} {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay $check -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e9
    set total 0.0
    foreach path $paths {
      set slack [$path slack]
      set worst [expr {min($worst, $slack)}]
      if { $slack < 0 } {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "clock %-9s %-5s %s endpoints %6d  wns %8.3f ns  tns %10.3f ns" $clock \
      [expr {$check == "max" ? "setup" : "hold"}] $scene [llength $paths] \
      [expr {[llength $paths] ? $worst * 1e9 : 0}] [expr {$total * 1e9}]]
  }
}

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
