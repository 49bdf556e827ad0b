eco-1: repairs on the routed layout
===================================

route-6 reached sign-off without any repair after the clock tree, because
repair at global route, antenna repair and the ECO stage all waited for a
route without overflow. Its sign-off run found 3,624 slew and 66 capacitance
misses at ss_100C_1v60 and setup and hold misses in both modes. eco-1 runs the
ECO stage (flow/eco.tcl) on route-6's detailed route under make with 8
threads, and then `make signoff`.

Faults found in the stage
-------------------------

The stage had never run its repairs, and three faults showed on the first
attempts:

* It extracted one set of parasitics without a process corner, and the
  repairs then timed the design on wire load models (`EST-0027`), with a
  worst setup slack of +2.051 ns against sign-off's -8.407 ns. It now
  extracts at maximum RC for the slow corner and minimum RC for the fast one
  and reads both as SPEF, after which the session gave -8.460 ns and
  -0.090 ns, within 0.06 ns of sign-off.
* It locked every placed cell before removing the fill, so the fill stayed and
  legalisation failed on all 187 new cells (`DPL-0036`). The fill is now
  removed first, and resized cells are legalised with the new ones.
* The router read some of route-6's wires back as non-orthogonal and
  stopped::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2435.7, 592.62)
                      end=(2436.62, 593.3), layer met3 on net llr_data[132]

  The segments named are orthogonal in the database. The same message is
  reported against the router for existing wires (OpenROAD issue 'Detailled
  Router complains about "Non orthogonal Routes" even though there aren't
  any'). Every signal and clock net is now routed again from the global
  route.

Repairs
-------

==================================  ==============================
Step                                Result
==================================  ==============================
repair_design                       1,181 slew and 17 capacitance
                                    violations, 821 cells resized,
                                    131 buffers
repair_timing, setup                366 endpoints, WNS -8.460 to
                                    -6.347 ns, 344 cells resized,
                                    18 cloned
repair_timing, hold (fast corner)   39 endpoints, 37 hold buffers,
                                    WNS -0.090 to -0.030 ns
cells added                         187
==================================  ==============================

The setup repair ends on the walker's credit and codeword counters, whose
nets the global route sends over the macros.

Routing
-------

The incremental global route kept the overflow. Detailed routing of every net
from it, bounded to one iteration after the first as in the routing stage,
ended with 247,475 markers (route-6: 198,801) and 4.65 m of wire. The whole
stage took 56 minutes beside another run. The checker and the kit deck find more faults
than on route-6, since every net was routed again in two iterations, while
route-6's wires were the same two iterations on guides without the repairs.

Sign-off
--------

`make signoff` in the ECO's build gave SIGNOFF OPEN with every miss on the
pending list (runs/eco-1-signoff.txt). Its lock check had nothing to compare
there and its record check wrote runs/signoff.csv.

==================================  ======================  ======================
Figure                              route-6                 eco-1
==================================  ======================  ======================
setup func ss / tt / ff             -8.407 / +0.937 /       -5.761 / +2.595 /
                                    +3.146 ns               +3.615 ns
setup func ss, endpoints and sum    532, -809 ns            247, -268.2 ns
recovery shift ss                   -2.016 ns               -4.456 ns (596
                                                            endpoints)
hold func ss / tt / ff              -1.533 / -0.106 /       -1.590 / -0.164 /
                                    -0.094 ns               -0.173 ns
hold shift ss / tt / ff             -3.984 / -2.217 /       -4.037 / -2.240 /
                                    -1.418 ns               -1.434 ns
slew / capacitance pins at ss       3,624 / 66              1,686 / 88
antenna nets                        766                     702
router markers (checker)            36,260                  38,556
DRC violations (kit deck)           65,280                  80,394
LVS shorts / wires on SRAM met1     1,339 / 75,843          1,469 / 89,049
core_clk insertion / skew at ss     7.067 / 2.157 ns        6.967 / 2.072 ns
clock-path slew at ss               4.002 ns                3.735 ns
power / IR drop (estimates)         110.54 mW / 0.47%       110.49 mW / 0.47%
==================================  ======================  ======================

The repairs halved the setup misses in func and the slew misses, and took
the worst func setup path off the walker. It now runs in the write side,
from `u_ring_write.sample_index[1]` to `u_ring_write.excluded`, through nets
that the route sends over the macros. Three classes were not repaired and
three grew:

* The ECO times func mode only, so the reset recovery in shift (rst_core_n to
  the grant queue), whose net was routed again, fell from -2.016 to -4.456 ns,
  and the scan input holds in shift (scan_in[5], -4.037 ns) were not seen.
* Hold at ss on the lane inputs (lane_data1[2], -1.590 ns) was not seen
  either. The session's worst hold was -0.090 ns. While reading its SPEF it
  warned more than 1,000 times that a node of a clock net named like its
  driving cell was not found (`STA-1652 ... pin core_clk_root_buffer:352 not
  found`), so its clock arrivals are likely shorter than sign-off's. This was
  not checked further in this run.
* The write address into bank 1 misses hold by 0.173 ns at ff after it was
  routed again.
* Capacitance misses rose from 66 to 88, on long-wire buffers that
  repair_design put on detoured nets (wire24844/X, 650 fF).

The own checks in `make signoff` gave the same results as on route-6: scan
shift through all twelve chains, the floorplan check, the latency cases at two,
four and six demappers and the four-state reset check pass, and the clock
report fails on its figures (runs/clock-report.rst).

eco-1 is the third attempt at timing and the electrical limits, after repair
at global route on route-3 (869 buffers, then the router stopped with
GRT-0228 after antenna repair) and on route-5 (823 buffers and setup from
-1.818 to -0.644 ns on global-route parasitics, then hold repair stopped after
20 minutes in its first iteration). None can close while the route overflows, since every repair
follows the detours.
