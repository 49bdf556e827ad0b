eco-6: placement estimates for the repairs and a third ECO round
================================================================

eco-5's second ECO round repaired on the first round's extracted layout, but
every net that its repairs changed fell back to wire load::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So its new and resized buffers were sized for wires far shorter than the
routes they later got. The worst setup path of eco-5 runs through two clkbuf_1
buffers of that round (wire25326 and wire25308), which drive 365 fF and 359 fF
of routed wire, and the round's session read -4.240 ns before its route and
-6.777 ns after it.

A session on eco-5's layout that estimated every net from placement before it
read the extracted SPEF, so that the extracted parasitics stood for every net
and the estimate only for the nets that the repairs change, ran the round's
repairs once more: setup went from -6.777 to -0.331 ns and hold from -0.020 to
+0.030 ns, before any route. The later rounds now do this, and a third round
repairs the second round's layout in the same way (flow/eco_route.tcl runs
both, as 5_4_eco_route and 5_5_eco_round3). The first round is unchanged and
still repairs on wire load for the nets it changes.

All runs below are in the clean clone under `make signoff` with 8 threads,
from eco-5's first-round layout.

Attempt 1: the estimate before the diodes
-----------------------------------------

The first version estimated the parasitics at the start of the round, before
the antenna diodes were placed and the fill was removed. The estimate follows
every later edit of the database, and the repairs then found nets marked
invalid and stopped::

   antenna diodes inserted: 321
   [ERROR EST-0104] inconsistent parasitics state

The estimate now follows the diodes and the fill removal.

Attempt 2: a third round without guides
---------------------------------------

The second round ran as in eco-5 but with the estimate. Its repairs reached
-0.304 ns in the session, against -4.240 ns on wire load, and it changed 1,432
nets instead of 1,761, 21 of which took a direct guide. Its router left 23,626
violations after iteration 6, against 24,856, and its assembled layout read
-3.733 ns of setup (-46.9 ns in sum) and -0.022 ns of hold, against eco-5's
-6.777 ns (-298.8 ns) and -0.020 ns.

The third round then repaired that layout (433 slew and 7 capacitance
repairs, setup to -0.361 ns and hold to +0.031 ns in the session) and changed
484 nets. But the second round's layout is read from DEF, which holds no
route guides, and the incremental global route gives guides only to the nets
whose pins it sees change. 191 nets, 160 of them on cells that the repairs
had only resized, reached the router without guides and were left
unrouted::

   nets spliced: 293 of 293 routed, 484 to route

Sign-off's parasitics check failed on them ("191 of 56165 loaded nets have no
or partial parasitics"), and the run was stopped. In the second round the
same kind of net had kept the first round's guides in the database. A route
session on the third round's patched layout that gave those 191 nets one
guide over their pins' box routed all 484 nets, with 12,960 violations after
iteration 6 against 6,407 for the 293 nets alone.

Each round's layout now takes the guides of its route session
(flow/def_to_odb.tcl), a net still without guides is routed over its pins'
box, and the round stops if a net is left without a route.

Attempt 3: eco-6
----------------

The rounds ran again with the guides carried over. The second round changed
nothing in its layout: its repairs, its 1,432 routed nets and its router
figures equal attempt 2's. In the third round no net was left without guides,
6 took a direct guide, and all 484 were routed.

=================================  ===============  ===============  ===============
Figure (round's own session)       eco-5, round 2   eco-6, round 2   eco-6, round 3
=================================  ===============  ===============  ===============
setup before repair                -7.898 ns        -7.898 ns        -3.733 ns
setup after repair, before route   -4.240 ns        -0.304 ns        -0.361 ns
hold after repair, before route    -0.026 ns        -0.026 ns        +0.031 ns
cells added                        498              508              131
nets routed                        1,761            1,432            484
of them clock nets                 44               42               21
router violations, iteration 6     24,856           23,626           10,303
wire of the routed nets            558,830 um       535,891 um       192,630 um
setup after route                  -6.777 ns        -3.733 ns        -2.228 ns
setup sum after route              -298.8 ns        -46.9 ns         -59.3 ns
hold after route                   -0.020 ns        -0.022 ns        +0.015 ns
antenna nets after route           82               71               30
=================================  ===============  ===============  ===============

Sign-off
--------

`make signoff` in the clean clone, brought to 721a4e3 from dea27fe, kept the
stages up to the first round by their stamps and ran the second and third
rounds (35 and 15 minutes), the final stage, GDS, sign-off and the own checks.
It gave SIGNOFF OPEN with 21 checks passed and the same seven open
(runs/eco-6-signoff.txt).

==================================  ======================  ======================
Figure (sign-off)                   eco-5                   eco-6
==================================  ======================  ======================
setup func ss / tt / ff             -6.777 / +1.723 /       -2.228 / +2.014 /
                                    +3.258 ns               +3.197 ns
setup func ss, endpoints and sum    215, -296.5 ns          55, -58.4 ns
setup shift ss (recovery included)  -1.333 ns               +0.185 ns
hold func ss / tt / ff              +0.115 / +0.012 /       +0.124 / +0.045 /
                                    -0.020 ns               +0.015 ns
hold shift ss / tt / ff             +0.115 / +0.012 /       +0.124 / -0.027 /
                                    -0.020 ns               +0.015 ns
slew / capacitance misses at ss     1,579 / 80              1,277 / 9
antenna nets                        82                      30
router checker faults               38,700                  38,656
DRC violations (kit deck)           77,121                  77,269
LVS shorts / SRAM met1 wires        1,418 / 89,368          1,437 / 88,050
core_clk latest and skew at ss      6.249 / 1.358 ns        6.467 / 1.565 ns
clock-path slew at ss, core_clk     1.439 / 3.012 ns        1.443 / 3.013 ns
and lane_clk2
core_clk port-register skew at ss   0.593 ns                0.590 ns
IR drop, power (estimates)          0.47%, 110.30 mW        0.47%, 110.33 mW
==================================  ======================  ======================

The worst setup path now runs from the grant queue's read pointer through
the walker's pilot table to pilot[31], 13.7 ns of logic and wire across the
band, whose buffers are sized for their routes (wire25342, a buf_16, drives
433 fF in 0.96 ns)::

   _59006_/X (sky130_fd_sc_hd__mux4_4)       1.2298   15.1708
   _66635_/X (sky130_fd_sc_hd__mux4_4)       1.4017   18.9275
   data required time 16.8839, arrival 19.1123

The hold miss left is one scan input in shift mode at tt_025C_1v80
(scan_in[5] to u_tables.g_exclude[15].u_entry_a.q[29] SCD, -0.027 ns).
The rounds time ss_100C_1v60 and ff_n40C_1v95 only, and a port's hold is
worst at tt, where the clock is slower than at ff while the data path is
short. Every other hold, the lock synchroniser's included, is met.

The clock figures moved the other way. The repairs resize flops, whose clock
pins then change shape, so the leaf nets on them are routed again round the
held wires: 42 clock nets in the second round and 21 in the third. core_clk's
latest arrival rose by 0.218 ns and its skew by 0.207 ns.

A fourth round
--------------

A fourth round of the same stage, run on eco-6's third-round layout with 6
threads in a build of its own, repaired to -0.897 ns before its route and
changed 300 nets. After the route its session read -2.580 ns of setup (-75.7
ns in sum) and -0.028 ns of hold, against -2.228 ns and +0.015 ns, with 17
antenna nets and 5,950 router violations. The remaining setup paths are long
in logic and wire, and each round's rerouted nets find fewer free tracks, so
the fourth round lost what it repaired and is not in the flow.

Outcome
-------

The chain is now the first round and two rounds of eco_route.tcl, and the
final stage takes the third round's layout (``ECO_ROUNDS=3``; 1 and 2 take
the earlier rounds). Setup at ss improved from -6.777 to -2.228 ns, shift
recovery is met, the antenna nets fell from 82 to 30 and the capacitance
misses from 80 to 9, while routing, DRC and LVS stayed where the overflow
holds them. It is the seventh timing attempt and the fifth antenna attempt.

Keeping every cell on a clock net at its size was tried in the second round,
by marking the 12,627 cells on clock nets don't-touch for the repairs. The
slew repair then stopped at once, since it buffers clock gate enables in
front of their loads::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_read_side.u_packer.g_beat\[0\].g_group\[0\].u_gate.gate_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net15469

Not done: the first round still repairs on wire load for the nets that it
changes, since its rerun takes 67 minutes and all later rounds follow it; the
rounds time no tt corner; the flops' resizing reroutes clock leaf nets.
eco-7 (runs/eco-7.rst) then gave the first round the estimate as well.
