route-13: the ECO stage on the routing stage's wires
====================================================

route-12's ECO stage repaired the extracted layout and then routed every
signal and clock net again, and the new route undid part of the repair: setup
went from -0.204 ns on its input route to -0.446 ns, and the antenna nets from
16 to 105 (runs/route-12.rst). route-13 keeps the routing stage's wires and
routes only the nets that the repairs change.

route-13 is a clean clone with an empty HOME, run with 12 threads, whose build
folder started as a copy of route-12's. The stamps hash the content of each
stage's inputs, and the commits of route-13 change only the ECO stage
(flow/eco.tcl and flow/eco_common.tcl), so the stages up to detailed routing
are route-12's, of 4f08938, and only the ECO stage and those after it ran
again. The ECO stage ran fourteen times, one commit each (below); runs a to k
ran in one clone, and l in a second, whose build folder started as a copy of
the first one's.

Reading the routing stage's wires back
--------------------------------------

eco-1's router stopped on wires that it read back as non-orthogonal
(DRT-1010, runs/eco-1.rst), and since then the ECO stage had routed every net
again. A route of route-12's routing-stage database in a fresh session, with
two iterations, read all 50,582 routed nets without that message. Its first
iterations left every routed net as it was and reported 618 faults, against
the routing stage's 43:

=================  =====  ===================================================
Fault              Count  Where
=================  =====  ===================================================
metal spacing      614    597 on met3 and 17 on met4; 574 between pieces of
                          one clock trunk net (core_clk feed, spine and rib
                          nets, lane and register root nets)
non-sufficient     2
metal
short              2      at SRAM dout0 pins
=================  =====  ===================================================

The router's reader takes each wire at its layer's default width and
extension, and the trunk nets are drawn at twice the width and spacing
(flow/cts.tcl), so their own pieces read back too close to each other. The same
read of route-12's final database gave 625 spacing markers, most on the same
trunk nets, where sign-off's router check had counted 48 faults in all. The
reader would also let new wires pass the trunks at the default spacing. The
ECO stage therefore routes the trunk nets again with the changed nets and
keeps every other wire.

ECO stages
----------

=====  =======  ================================================  ============
Stage  Commit   Change                                            Result
=====  =======  ================================================  ============
a      8cfef84  wires kept; the changed and trunk nets routed      DRT-1231 at
                again; route to iteration 20                       iteration 17
b      b730c00  route to iteration 8                               setup -0.574
                                                                   ns, 68
                                                                   antenna nets
c      8a3e304  guides from a new global route of every net        stopped by
                                                                   hand for d
d      71ec6d9  repairs on the global route's parasitics           floating-
                                                                   point stop
e      558826e  port buffers before the global route               RSZ-0074
f      1b9b716  repairs on the placement's parasitics              setup -0.251
                                                                   ns, hold
                                                                   -0.214 ns
g      c7bcfbb  repairs on the extracted parasitics, with          DRT-0206 at
                placement estimates for the nets they change       iteration 3
h      534159c  every net that a changed cell had or has taken     setup -0.244
                up                                                 ns, hold
                                                                   -0.066 ns,
                                                                   105 antenna
                                                                   nets
i      65e578f  antenna round after the route (repair_antennas)   GRT-0183
j      3c8d983  only the nets of changed pins; guides at full     54 LVS opens
                layer capacity; own antenna round                 at unconnected
                                                                  diodes
k      26e93ed  no antenna round; hold margin 0.05 ns             setup -0.303
                                                                  ns, below
l      65d0f06  stacked repeaters taken out after repair_design   the product
                (6940822 and 609644c stopped, below)              run, below
=====  =======  ================================================  ============

a. The router reached 21 faults at iteration 7 and 20 later, and stopped at
   iteration 17:

   ::

     [ERROR DRT-1231] Pin u_ring.u_bank2.u_sram/dout1[6] does not have access point

   The router raises it when none of a pin's access points lies in the
   routing window that holds the pin. The route now stops after iteration 8.

b. The stage's extracted route missed setup by 0.574 ns (TNS -2.374 ns) and
   left 68 antenna nets and 21 faults. Two causes were read from its
   database:

   - The worst path, u_read_side.g_demap[0].u_demap.metric_q3[1] to
     scaled_q6[5], ran through a chain of eight clkbuf_2 (wire27370 to
     wire27377), all within 15 um of _29588_ (a2111oi_0), at about 0.2 ns
     each, put in by repair_design. It was read at first as an effect of the
     extracted parasitics: a net that the resizer splits keeps those of the
     whole old wire on the piece at its driver. j shows another cause (below).
     route-12's first attempt had a chain of eight clkdlybuf4s25_1.
   - u_ring.u_bank5.u_sram/addr1[3] had a slew of 3.646 ns. Its net, from
     place21099 (clkbuf_4) 600 um away, had global-route guides about 3 mm
     long, by the die's south margin and the west edge, from the ECO stage's
     incremental global route, which reported congestion (GRT-0115).

c. The ECO stage's guides came from a new global route of every net. The run
   was stopped for d before its route.
d. The repairs ran on the global route's parasitics, so that the resizer
   routes and estimates each net it changes again. buffer_ports stopped on a
   floating-point exception in dpl::Opendp::pointOffMacro, called from
   rsz::Resizer::insertBufferPostProcess.
e. With the port buffers put in first, the global route's parasitics read
   setup at +1.852 ns, and repair_design stopped:

   ::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35152_/Y'
     and net '_00044_' at grid (1376550, 1059150): found route to 1 pins, expected 2

f. On the placement's parasitics the resizer read setup at +0.380 ns and hold
   at +0.004 ns, where the extracted layout stood at -0.204 and -0.214 ns. It
   repaired 200 slew violations and 13 hold endpoints and left the rest. The
   extracted route: setup -0.251 ns, hold -0.214 ns, 45 antenna nets, 21
   faults, worst slew 1.77 ns at place21683/A.
g. The extracted parasitics were read again over the placement's estimates,
   so that the resizer times every net on the extracted layout until it
   changes it, and then estimates it from the placement. The resizer read
   -0.204 and -0.214 ns again, repaired 742 slew and 5 capacitance violations
   (311 buffers, 183 cells resized), 16 setup endpoints and 57 hold endpoints
   (67 hold buffers), and stood at +0.096 and +0.030 ns. The route stopped at
   iteration 3:

   ::

     [ERROR DRT-0206] checkConnectivity error.
     Error: net18216 1 pin not visited #guides = 4

   repair_timing had swapped pins on 6 cells. The stage took up the wires of
   the nets on new, resized and moved cells only, so a net moved by a swap
   kept its wire to its old pin.
h. The stage takes up the wires of every net that a changed cell had or has.
   It routed 5,014 nets again (2,096 cells had pins on other nets), to 24
   faults after iteration 8. Its extracted route: setup -0.244 ns, hold
   -0.066 ns, TNS -0.540 ns, 105 antenna nets, worst slew 2.97 ns at
   ANTENNA_2886/DIODE and worst capacitance 0.45 pF at wire26600/X. Their net,
   net26587, from a new repeater to a point 364 um away, has guides 4.1 mm long
   round the south macro row. Guides over three times the pins' spread plus
   200 um: 612 of 51,303 nets; the routing stage's guides have 526 of 50,582.
i. The antenna round of the routing stage, repair_antennas and the router
   again in the same session, with -allow_congestion and diodes only, found
   105 nets and 202 violations, put in 566 diodes, dropped the spacing rule of
   core_clk_rib_52_north and core_clk_rib_6_south (GRT-0273) and stopped in its
   incremental global route:

   ::

     [ERROR GRT-0183] Net net24786: heap underflow during 3D maze routing.

j. Three changes:

   - A cell whose pins alone changed nets gives up the wires of those pins'
     nets only, before and after. h had taken every net on such a cell, and
     routed 5,014 nets again; j routed 1,846 (738 new cells, 191 resized,
     2,093 with pins on other nets).
   - The guides come from a global route at the layers' full capacity. It
     left one gcell over, by one track, at (2318.4, 1028.1) um, where the
     capacity is 2 (flow/logs/5_3_congestion.rpt), and dropped no spacing
     rule.
   - An antenna round of the stage's own: one diode_2 beside each violating
     pin, legalised with every other cell locked, a new global route, and the
     router again in the same session. It found 54 nets and put in 56
     diodes. The router went from 21 to 42 faults and connected none of them:
     sign-off found 54 LVS opens, each a net in pieces with a diode apart,
     and 54 nets without full parasitics. check_antennas still found 54 nets:
     where one diode had been added, the rule allowed ratios of 2,948 to
     4,026 against partial ratios of 3,532 to 6,966 on the long wires of
     rerouted nets. The stage's own open-net check (flow/spef_opens.py)
     passed, since a pin that no wire reaches has no node in the SPEF for it
     to find apart; this weakness stays.

   j's other figures from sign-off: setup -0.351 ns in func mode at ss (4
   endpoints, TNS -0.817 ns), hold -0.004 ns in shift mode at ff at
   scan_in[10], 187 slew misses at ss (worst 1.702 ns at place24288/A) and
   13 at tt, 17 met4 spacing and 4 short markers in the router's check, and
   4 LVS shorts between din0 nets and unconnected dout0 pins.

   The worst setup path of j is b's: the chain of eight clkbuf_2 behind
   _29588_ is there again (wire27365 to wire27372). _29588_ is an
   a2111oi_0 whose own output slew is 0.858 ns at ss with 5 fF of load,
   over the 0.6 ns that repair_design works to at its 20% margin, so each
   buffer it puts behind the cell leaves the violation in place and it buffers
   again; with the extracted parasitics alone (b) the same chain was read as a
   stale-parasitics effect. The resizer reported +0.096 ns after its repairs
   and the extracted route -0.351 ns; that gap was not traced.

k
-

k is j without its antenna round, and with a hold margin of 0.05 ns, since
j's route missed hold at scan_in[10] in shift mode at ff by 4 ps. Its repairs,
on the extracted parasitics with placement estimates for the nets they
change, found 742 slew and 5 capacitance violations (311 buffers, 183 cells
resized), 16 setup endpoints in func mode and 2 in shift mode (4 buffers, 14
cells resized, pins swapped on 6) and 86 hold endpoints (94 hold buffers); 765 cells were added and 1,900 nets
routed again with the 41 trunk nets. The global route at full layer capacity
left two gcells over by one track (flow/logs/5_3_congestion.rpt), and the
router reached 21 faults at iteration 8. The stage's own extracted route:

::

  worst slack max -0.303
  worst slack min 0.048
  tns max -0.732
  place24288/A                            0.75    1.70   -0.95 (VIOLATED)
  open nets of the extracted layout (after): nets: 51330, open: 0

=======================================  ==============  ==============  ==============
ECO stage, extracted, worst over ss,     input route     route-12        route-13 (k)
tt and ff
=======================================  ==============  ==============  ==============
setup                                    -0.204 ns       -0.446 ns       -0.303 ns
setup TNS                                -0.427 ns       -1.982 ns       -0.732 ns
hold                                     -0.214 ns       +0.031 ns       +0.048 ns
worst slew                               1.82 ns         3.64 ns         1.70 ns
router faults                            43              48              21
antenna nets                             16              105             53
nets routed again                        none            every one       1,900 and 41
                                                                         trunks
=======================================  ==============  ==============  ==============

Sign-off
--------

`make signoff` ran with the pending rows of route-12:

::

  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   13 of 19 items passed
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
func   ss_100C_1v60  -0.303      +0.272
func   tt_025C_1v80  +3.169      +0.110
func   ff_n40C_1v95  +4.190      +0.048
shift  ss_100C_1v60  +2.604      +0.306
shift  tt_025C_1v80  +3.918      +0.110
shift  ff_n40C_1v95  +4.328      +0.048
=====  ============  ==========  ==========

===========================  ==================================  ==================================
Check                        route-12                            route-13
===========================  ==================================  ==================================
slack                        setup -0.446 ns, 10 endpoints       setup -0.303 ns, 4 endpoints
routing                      33 met4 spacing, 15 short           17 met4 spacing, 4 short markers,
                             markers, 8 shorts                   4 shorts
lvs                          7 shorts                            4 shorts: din0[18] to the
                                                                 unconnected dout0[6] on banks
                                                                 5, 8 and 9, din0[22] to dout0[8]
                                                                 on bank 8
drc                          32 m4.2                             17 m4.2, at SRAM pin edges
antenna                      105 nets                            53 nets
electrical                   324 slew misses at ss (worst        182 slew misses at ss (worst
                             3.642 ns), 87 at tt, 33 at ff;      1.705 ns), 29 at tt, 1 at ff;
                             9 capacitance misses                no capacitance miss
clocks                       clock pin slew at tt 435.41 ps,     431.42 ps, 4,325 pins
                             4,324 of 9,638 pins
===========================  ==================================  ==================================

IR drop is 0.034% (0.551 mV), an estimate on the typical-only SRAM model.
Sign-off counts 55,002 placed cells without fill and taps and 46.8%
utilization at the end, with 3.94 m of signal wire. The own checks under
`make signoff`: scan shift through all twelve chains, the floorplan check,
the latency check (51 of 51) and the four-state reset check pass; the clock
report fails on core_clk: 4.632 ns to its latest register at ss, 1.709 ns of
skew (0.915 ns at tt) and 0.822 ns of clock-path slew (runs/clock-report.rst).
The routed layout is runs/route-13.png, written by flow/image.tcl from the
final database and reduced to 40% with ImageMagick.

l, the product run
------------------

repair_design stacks repeaters behind a driver whose own output slew is over
its target at any load, and each leaves the violation in place: k's worst
path held eight clkbuf_2 within 15 um behind _29588_ (a2111oi_0), 1.8 ns of
delay. l takes out, after repair_design, every new buffer whose input comes
from a driver within 20 um and which drives one pin within 20 um, since it
serves no wire. Two commits stopped before the route:

- 6940822 gave remove_buffers the cells as objects from get_cells, which it
  read as one name that it did not find (STA-0349), and it then took out
  every buffer that the stage had put in, 650 of them
  (``[INFO RSZ-0026] Removed 650 buffers.``). The run was stopped.
- 609644c gave it the names as one argument, with the same result; the count
  check that this commit added stopped the stage:
  ``remove_buffers took out 650 cells for 13 stacked repeaters``.

65d0f06 passes each name as an argument of its own. The stage took out 13
stacked repeaters (wire27362 to wire27372 behind _29588_, and wire27193 and
wire27122), and the resizer then found 14 setup endpoints in func mode and 1
in shift mode (3 buffers, 12 cells resized, pins swapped on 4) and 86 hold
endpoints (94 hold buffers). 751 cells were added and 1,873 nets routed again
with the 41 trunk nets; the router reached 21 faults at iteration 8. The
stage's own extracted route:

::

  worst slack max -0.107
  worst slack min 0.047
  tns max -0.221
  place24288/A                            0.75    1.70   -0.95 (VIOLATED)
  open nets of the extracted layout (after): nets: 51316, open: 0

The worst setup path now runs from u_read_side.u_packer.head[1] through a
tree of eight buffers (place25442 to place25464, fanouts 9 to 18) to a mux4
and on to g_out_group[1].stored_output[12]: the packer's select fanout, with
repeaters from the stages before routing.

`make signoff` on l ran with the pending rows of k:

::

  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   13 of 19 items passed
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
func   ss_100C_1v60  -0.107      +0.272
func   tt_025C_1v80  +3.170      +0.109
func   ff_n40C_1v95  +4.191      +0.047
shift  ss_100C_1v60  +2.608      +0.314
shift  tt_025C_1v80  +3.914      +0.109
shift  ff_n40C_1v95  +4.327      +0.047
=====  ============  ==========  ==========

===========================  ==============================  ==============================
Check                        k                               l
===========================  ==============================  ==============================
slack                        setup -0.303 ns, 4 endpoints    setup -0.107 ns, 6 endpoints,
                                                             TNS -0.221 ns
routing                      17 met4 spacing, 4 short        the same
                             markers, 4 shorts
lvs                          4 shorts                        the same 4 shorts
drc                          17 m4.2                         17 m4.2
antenna                      53 nets                         55 nets
electrical                   182 slew misses at ss           181 slew misses at ss (worst
                                                             1.705 ns), 29 at tt, 1 at ff
clocks                       431.42 ps at tt                 431.75 ps at tt, 4,325 pins
===========================  ==============================  ==============================

IR drop is 0.034% (0.551 mV), an estimate on the typical-only SRAM model.
Sign-off counts 54,988 placed cells without fill and taps and 46.8%
utilization at the end, with 3.94 m of signal wire. The routed layout is
runs/route-13.png, written by flow/image.tcl from l's final database and
reduced to 40% with ImageMagick. The own checks under `make signoff`: scan
shift through all twelve chains, the floorplan check, the latency check (51
of 51) and the four-state reset check pass; the clock report fails on
core_clk: 4.634 ns to its latest register at ss, 1.710 ns of skew (0.916 ns
at tt) and 0.821 ns of clock-path slew (runs/clock-report.rst).

What limits the misses that stay:

- Setup: the packer's select fanout tree from head[1]; no repair on it was
  tried in the ECO stage beyond the resizer's own moves.
- Antennas: the 55 nets are nets that the stage routes again. Their long
  wires need more than one diode each; repair_antennas sizes the repair
  itself but stopped in its incremental global route (i), and a repair of
  the stage's own with several diodes per pin, in a session of its own so
  that the router reads the diodes' nets without wires, was not tried.
- Routing, LVS and DRC: the markers and the LVS shorts lie at the SRAM pin
  edges, as in route-12; the shorts join din0 nets to unconnected dout0
  pins, which the run-time LEF cuts like every other long-edge pin.
- Slew: the worst misses are at the inputs of repeaters on long nets that
  the ECO stage does not route again.
