route-15: deskew's hold limits and the tree stage's useful skew
================================================================

route-15 lays out the RTL with the new frame-start hold limits of deskew
(with rd_level from each elastic buffer), and changes two flow
stages against route-14's setup miss. Its worst setup paths started at the
four demappers' result registers, whose gate taps the tree stage had given
three or four clkbuf_2 balance stages each, while the paths that those
registers end had over 7 ns to spare. The tree stage now limits a tap whose
registers start paths with less than 2.0 ns of setup slack to the stages that
bring its start and end slacks level. The ECO stage repairs func mode to a
setup margin of 0.3 ns, since the placement estimates of the nets that it
changes read 0.444 ns better than their route on route-14's worst path.

Every stage ran in /work/main's build folder, started empty, on the content
of 3632598: synthesis to the global route with ``make THREADS=8`` and
``make THREADS=10``, then ``make THREADS=12 signoff``. Later commits change
only tests, records and documents. Stage times: synthesis 148 s, global
placement 553 s, clock tree 452 s, global route 741 s, detailed route
4,595 s, ECO 782 s, final 77 s.

Tree stage
----------

The same stage on route-14's placement, run alone first, gave:

====================================  ==========  ==========
Tree stage on route-14's placement    route-14    new stage
====================================  ==========  ==========
setup before the repairs              -0.419 ns   -0.061 ns
hold before the repairs               -0.065 ns   -0.541 ns
setup after the repairs               +0.046 ns   +0.101 ns
hold buffers                          55          172
demap1 result_count[1] paths          +0.928 ns   +1.484 ns
====================================  ==========  ==========

In route-15 the balance held back 24 to 29 taps a pass, the stage read setup
at +0.197 ns before its repairs and +0.196 ns after, and it put in 136 hold
buffers.

Synthesis and routing
---------------------

Synthesis gives 41,877 standard cells and the ten macros, 365 more than
route-14. The global route has no overflow, and setup and hold read +0.015
and +0.017 ns after its repairs:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1           1304423        227710           17.46%             0 /  0 /  0
  met2           1091278        206347           18.91%             0 /  0 /  0
  met3            792645         96878           12.22%             0 /  0 /  0
  met4            508601         35237            6.93%             0 /  0 /  0
  Total          3696947        566172           15.31%             0 /  0 /  0

The routing stage reached 24 faults. Its antenna round put in 444 diodes, and
the second route ended at 45 faults with 12 antenna nets left. The ECO stage
read the extracted layout at +0.150 ns of setup and -0.064 ns of hold, put in
12 diodes, 56 input and 262 output port buffers, 220 repair_design buffers
(146 cells resized, 14 stacked repeaters taken out), one setup buffer and 95
hold buffers. It added 632 cells and routed 1,514 nets again, and its route
ended at 21 faults. Its own extraction then read +0.246 ns of setup and
-0.007 ns of hold.

Sign-off
--------

``make signoff``:

::

  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row raritan_dmr:slack: remove the row
  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   15 of 19 items passed
  OPEN  clocks       37 of 40 items passed
  OPEN  routing      4 of 7 items passed
  OPEN  lvs          9 of 10 items passed
  OPEN  drc          3 of 4 items passed
  SIGNOFF FAIL raritan_dmr (not signed off): 22 passed; failed: slack; open: routing,
  antenna, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
  record

Setup and hold are met in both modes at every corner, so the pending row for
slack was taken out, and ``signoff run signoff/raritan_dmr.toml --record -j 12``
ran again on the same layout:

::

  PASS  slack        45 of 45 items passed
  SIGNOFF OPEN raritan_dmr (not signed off): 23 passed; open: routing, antenna,
  drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
  record

 Worst slack per mode and corner, extracted, with OCV:

=====  ============  ==========  ==========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  ==========
func   ss_100C_1v60  +0.246      +0.284
func   tt_025C_1v80  +3.304      +0.089
func   ff_n40C_1v95  +4.277      +0.016
shift  ss_100C_1v60  +1.623      +0.284
shift  tt_025C_1v80  +3.947      +0.089
shift  ff_n40C_1v95  +4.342      +0.016
=====  ============  ==========  ==========

The worst setup path now runs from u_read_side.packing[7] to
u_read_side.u_walker.forfeit[2]. The worst hold path is a write-pointer
synchronizer of lane 1 (stage1[1] to q[1]) at ff.

===========  =======================================  =======================================
Check        route-14                                 route-15
===========  =======================================  =======================================
slack        setup -0.330 ns, 9 endpoints,            setup +0.246 ns, hold +0.016 ns
             TNS -2.04 ns
routing      21 met4 spacing, 3 short markers,        18 met4 spacing, 3 short markers,
             3 shorts                                 3 shorts
lvs          3 shorts: din0[18] to the unconnected    3 shorts: net26261 of bank 5 and the
             dout0[6] on banks 5, 8 and 9             din0[18] nets of banks 8 and 9 to the
                                                      unconnected dout0[6]
drc          21 m4.2                                  18 m4.2, at SRAM pin edges
antenna      66 nets                                  56 nets
electrical   173 slew misses at ss (worst 1.557 ns),  216 slew misses at ss (worst 1.691 ns
             8 at tt                                  at place24373/A), 5 at tt, none at ff
clocks       clock pin slew at tt 429.64 ps           380.35 ps, 4,531 of 9,663 pins; port
                                                      skew 0.732 ns in func at ss
===========  =======================================  =======================================

The new clocks failure is port skew. core_clk reaches
u_read_side.u_walker.cw_remaining[7], the last register of scan chain 7,
which drives scan_out[7], at 2.704 ns against the port registers' mean of
3.435 ns (at most 0.5 ns off; 2 of 562 over). Its tap, core_clk_leaf_33, took
two balance stages where route-14's took six, because the tap's registers
start paths with under 2.0 ns of setup slack. The hold-back does not spare
taps that hold port registers.

IR drop is 0.04% (0.648 mV), an estimate on the typical-only SRAM model.
Power is 107.45 mW, 91.60 mW of it in the macros. Sign-off reads 41,877
standard cells after synthesis and 4.00 m of signal wire. Mutants: 28 of 30,
with the same two survivors as route-14.

The own checks under ``make signoff``: the scan shift through all twelve
chains, the floorplan check, the latency check (51 of 51), the four-state
reset check and the reset-domain check pass. The clock report fails on
core_clk (runs/clock-report.rst):

=========================================  ==========  ==========  ======
core_clk, clock report                     route-14    route-15    Limit
=========================================  ==========  ==========  ======
latest register, ss                        3.997 ns    3.933 ns    3.0 ns
skew, ss                                   0.930 ns    1.289 ns    0.6 ns
skew, tt                                   0.495 ns    0.710 ns    0.6 ns
clock-path slew, ss                        0.727 ns    0.961 ns    0.75 ns
=========================================  ==========  ==========  ======

The registers of the taps that were held back now arrive early, so the skew
rose, and the skew at tt and the clock-path slew no longer meet their limits.
The lane clocks (skew at most 0.290 ns, slew at most 0.534 ns), reg_clk, the
Gray buses (at most 1.473 ns of delay and 1.243 ns of spread) and the capture
lead (at least 0.266 ns at ss and 0.085 ns at ff) meet theirs.

``make sram-pin-slew`` fails at every corner, as on route-14:

::

  ss_100C_1v60 addr0 pins 90 over_table 90 worst 1.191 at u_ring.u_bank5.u_sram/addr0[2]
  ss_100C_1v60 addr1 pins 90 over_table 90 worst 0.841 at u_ring.u_bank9.u_sram/addr1[5]
  ss_100C_1v60 wmask0 pins 40 over_table 0 worst 0.002 at u_ring.u_bank5.u_sram/wmask0[3]
  tt_025C_1v80 addr0 pins 90 over_table 90 worst 0.788 at u_ring.u_bank5.u_sram/addr0[2]
  ff_n40C_1v95 addr0 pins 90 over_table 90 worst 0.540 at u_ring.u_bank5.u_sram/addr0[2]

The worst addr0 pin rose from 0.854 to 1.191 ns at ss.

``make handoff`` built every view of the final database, each corner's
timing model in a session of its own. The hand-off check leaves two findings:
the Liberty models' clock offsets from the clock report spread over 0.087 ns
at ss and 0.056 ns at tt, against its 0.05 ns (route-14: 0.061 ns at ss
alone). The clock report exceeds the ss model by 0.149 to 0.236 ns.

The routed layout is runs/route-15.png, written by flow/image.tcl from the
final database and reduced to 40% with ImageMagick.

Not checked
-----------

The clock-path slew and the SRAM address pin slew that rose were not traced
to their cells. No stage of route-15 has an antenna round after the ECO
stage's route, and the hold-back was not run again with port registers
spared.
