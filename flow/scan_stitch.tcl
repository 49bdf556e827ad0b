source flow/load.tcl
set block [ord::get_db_block]

# clock port of a flop, through buffers and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set input NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        foreach pin {A CLK} {
          set found [[$candidate getInst] findITerm $pin]
          if { $found != "NULL" } {
            set input $found
          }
        }
      }
    }
    if { $input == "NULL" } {
      error "the clock of [[$iterm getInst] getName] cannot be traced past net [$net getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan cells by clock port
# a synchronizer's first stage travels with the flop that it feeds, so that its
# output reaches that flop alone and no chain ends on it
set domains {}
set followers {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { [regexp {\.stage1\M} [$inst getName]] } {
    set loads {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lappend loads $load
      }
    }
    set next [[lindex $loads 0] getInst]
    if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D" } {
      error "synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    dict set followers [$next getName] 1
    set cells [list $inst $next]
  } else {
    set cells [list $inst]
  }
  set box [$inst getBBox]
  dict lappend domains $port [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $cells]
}

# chain order within a domain follows columns 100 um wide, up one and down the next
proc serpentine { units } {
  set strips {}
  foreach unit $units {
    dict lappend strips [expr {int([lindex $unit 0] / 100.0)}] $unit
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set column [lsort -real -index 1 [dict get $strips $strip]]
    if { !$upward } {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# the held synchronizer nets take their scan load and are held again afterwards
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

set chain_ports {lane_clk0 {0} lane_clk1 {1} lane_clk2 {2} lane_clk3 {3} reg_clk {4} core_clk {5 6 7 8 9 10 11}}
dict for {port chains} $chain_ports {
  set units {}
  foreach unit [dict get $domains $port] {
    if { ![dict exists $followers [[lindex $unit 2 0] getName]] } {
      lappend units $unit
    }
  }
  set cells {}
  foreach unit [serpentine $units] {
    lappend cells [lindex $unit 2]
  }
  set total 0
  foreach group $cells {
    incr total [llength $group]
  }

  # equal shares, cut only between groups
  set share [expr {double($total) / [llength $chains]}]
  set index 0
  set count 0
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set length 0
    set limit [expr {round(($index + 1) * $share)}]
    while { $count < $limit && [llength $cells] > 0 } {
      set cells [lassign $cells group]
      foreach inst $group {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
        incr length
        incr count
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      set used 0
      foreach iterm [$tie getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
    puts [format "scan chain %2d on %-9s %5d flops" $chain $port $length]
    incr index
  }
}

foreach net $held_nets {
  $net setDoNotTouch 1
}

# scan enable
# one buffer per 150 um square of scan flops, each driven from the pin, keeps every
# enable net small enough for repair_design
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set bin [ord::microns_to_dbu 150.0]
set bins {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable == "NULL" || [$enable getNet] != "NULL" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $enable
}
set index 0
dict for {key pins} $bins {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$index"]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_enable_$index"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  incr index
}
global_connect
puts "scan enable: $index buffers"

# every endpoint constrained once the chains are closed
if { ![check_setup -verbose] } {
  error "check_setup reports unconstrained or unclocked timing"
}

write_db $::env(STAGE_OUTPUT)
