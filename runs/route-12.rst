route-12: the second outline through sign-off
=============================================

route-12 is `make signoff` in a clean clone of 4f08938 with an empty HOME
and 12 threads: the SRAM's run-time LEF of route-11, the lane clock gates at
sdlclkp_4 and the ECO repairs without 1x repeaters. Before the ECO stage the
clone was brought to 5e26cbd, and later to a4995b9 and 7043292, whose
changes to the flow touch only the ECO stage, which ran three times (below). The stages up to detailed routing are those of 4f08938
on 12 threads; the third ECO stage and everything after it ran on 14.

Stages
------

================================  =========  ===================================
Stage                             Time       Result
================================  =========  ===================================
synthesis                         101 s      40,817 cells
floorplan to pins                 24 s       utilization 44.8% with the macros
                                             counted, 10.8% of the core that the
                                             macros leave free
global placement                  419 s
clock tree                        194 s      setup +0.144 ns, hold +0.054 ns
                                             (estimated, ss and ff)
global route                      512 s      no overflow (14.96% of resources
                                             in use, 15.18% after repair);
                                             widest band line 29.2%; 3,191
                                             diodes; setup -0.158 ns, hold
                                             -0.124 ns after antenna repair
detailed route                    3,291 s    22 faults after 64 iterations;
                                             antenna round: 103 nets, 580
                                             diodes, 43 faults after 55 more
                                             iterations, 16 antenna nets left
================================  =========  ===================================

The 22 faults of the routing stage all lie at SRAM pin edges, 18 met4
spacing, 3 non-sufficient metal and 1 short, on edges whose nearest met4
track lies 0.20 or 0.42 um inside the edge (runs/route-11.rst). They took the
iterations from 21 to 63 to move from 35 to 22.

First ECO stage
---------------

The ECO stage's repair on the extracted route left out buf_1 and clkbuf_1 and
worked to 20% margins. It found 741 slew violations, inserted 296 buffers and
66 hold buffers and routed 1,752 nets again, and its own route then missed
setup by 2.388 ns:

::

  worst slack max -2.388
  worst slack min 0.033
  tns max -10.267
  ANTENNA_1189/DIODE                      0.75    2.99   -2.24 (VIOLATED)

The worst path runs through a chain of eight clkdlybuf4s25_1 (wire27359 to
wire27367) that repair_design had used as repeaters once the 1x buffers were
left out, at about 0.53 ns each. The stage's new route also left 94 antenna
nets, against the routing stage's 16, since it had no antenna round. The
input route had stood at setup -0.204 ns and hold -0.214 ns (extracted, worst
over the corners). flow/eco_common.tcl now leaves the delay cells out of
repair_design as well.

Second ECO stage
----------------

The second ECO stage also gave its route the routing stage's antenna round.
Its repair inserted 314 buffers and 66 hold buffers and routed 1,812 nets
again, and its route reached 48 faults after iteration 20. The antenna round
then found 105 nets and inserted 486 diodes, and the router refused the
guides that followed:

::

  [INFO GRT-0015] Inserted 486 diodes.
  [ERROR DRT-0352] Input route guides are congested.

The ECO stage's global route is incremental and allows congestion, while the
routing stage's round starts from a global route without overflow; the
guides of the diodes were not read further. The antenna round left the ECO
stage again, and the stage ran a third time on 14 threads.

Third ECO stage
---------------

The third ECO stage ran the flow as committed at 7043292. Its repair inserted
314 buffers (179 cells resized) and 66 hold buffers, added 736 cells in all and
routed 1,812 nets again. Every signal and clock net was then routed again from
the global route, to 48 faults after iteration 20. Its own extracted route
gave:

::

  worst slack max -0.446
  worst slack min 0.031
  tns max -1.982
  u_ring.u_bank5.u_sram/addr1[3]          0.75    3.64   -2.89 (VIOLATED)
  place21099/X                            0.33    0.45   -0.12 (VIOLATED)
  open nets of the extracted layout (after): nets: 51301, open: 0

=======================================  ==============  ==============
ECO stage, extracted, worst over ss,     input route     own route
tt and ff
=======================================  ==============  ==============
setup                                    -0.204 ns       -0.446 ns
setup TNS                                -0.427 ns       -1.982 ns
hold                                     -0.214 ns       +0.031 ns
worst slew                               1.82 ns         3.64 ns
router faults                            43              48
antenna nets                             16              105
=======================================  ==============  ==============

The repairs hold on the input route, but the stage routes every net again,
and its new route undoes part of them: setup falls back below zero and the
antenna repair of the routing stage is lost. route-10b's ECO stage, with 5%
margins and its route bounded to seven iterations, had ended at +0.070 ns.
The nets behind the new misses were not traced. An ECO stage that keeps the routing stage's wires and routes
only the changed nets was not tried on the second outline; the held-route
rounds of the first outline served that purpose and were removed with it.

Sign-off
--------

The sign-off command ran under `make signoff` with the pending rows of
7043292:

::

  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   11 of 19 items passed
  OPEN  slack        44 of 45 items passed
  OPEN  clocks       38 of 40 items passed
  OPEN  routing      4 of 7 items passed
  OPEN  lvs          9 of 10 items passed
  OPEN  drc          3 of 4 items passed
  SIGNOFF OPEN raritan_dmr (not signed off): 21 passed; open: routing, antenna,
  drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults, record

Worst slack per mode and corner, extracted, with OCV:

=====  ============  ==========  ==========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  ==========
func   ss_100C_1v60  -0.446      +0.190
func   tt_025C_1v80  +3.164      +0.046
func   ff_n40C_1v95  +4.185      +0.031
shift  ss_100C_1v60  +2.732      +0.190
shift  tt_025C_1v80  +3.914      +0.046
shift  ff_n40C_1v95  +4.327      +0.031
=====  ============  ==========  ==========

IR drop is 0.034% (0.549 mV), an estimate on the typical-only SRAM model.
Sign-off counts 54,973 placed cells without fill and taps and 46.8% utilization
at the end, with 3.95 m of signal wire.

The misses that stay:

===========================  =================================================
Check                        route-12
===========================  =================================================
slack                        setup/func/ss_100C_1v60 -0.446 ns, 10 of 22,875
                             endpoints, 1.982 ns in all
routing                      33 met4 spacing and 15 met4 short markers, 8
                             shorts to unconnected SRAM dout0 pins
lvs                          7 shorts, the 5 named each to an unconnected
                             dout0 pin
antenna                      105 nets
electrical                   324 slew misses at ss (worst 3.642 ns at
                             u_ring.u_bank5.u_sram/addr1[3]), 87 at tt, 33 at
                             ff; 9 capacitance misses (worst 447.5 fF)
clocks                       clock pin slew at tt 435.41 ps against 150 ps,
                             4,324 of 9,638 pins
drc                          32 m4.2 (met4 spacing) at the SRAM pin edges
===========================  =================================================

The LVS shorts and the router's shorts lie at unconnected dout0 pins on the
macros' pin edges. Those pins have no net, and the run-time LEF cuts them
like the others, so that the router sees only their outer 0.32 um; route-10b,
with the kit's pins, had 9 shorts of the same kind. Which of the two causes
the shorts was not settled.

The project's clock report on sign-off's parasitics (runs/clock-report.rst)
gives core_clk 4.580 ns to its latest register at ss, with 1.701 ns of skew
(0.916 ns at tt) and 0.809 ns of clock-path slew, against 3.0, 0.6 and
0.75 ns. The lane clocks keep their skew within 0.314 ns and their slew
within 0.530 ns (route-10b: up to 0.923 ns, before the lane gates were
raised). The Gray buses reach at most 1.315 ns of delay and 0.961 ns of
spread, and every bank's capture registers lead clk1 by at least 0.262 ns at
ss and 0.084 ns at ff.

Not checked here
----------------

`signoff run --release` was not run, since the release bars allow nothing
open. The nets behind the ECO stage's new setup and slew misses were not
traced.

Own checks and hand-off
-----------------------

Under `make signoff` the scan shift through all twelve chains of the final
netlist, the floorplan check, the latency check (51 of 51, at most 12 cycles,
drain at most 3,490 cycles at four demappers) and the four-state reset check
pass, and the clock report fails on core_clk as above. `make handoff` then
built every view. Its check first read the first outline's clock report and
gave 25 findings; with route-12's clock report it leaves one, the
ss_100C_1v60 Liberty model's clock offsets spreading 0.088 ns from the
report's.
