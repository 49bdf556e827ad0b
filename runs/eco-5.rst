eco-5: the second ECO round routed with every other wire held
==============================================================

eco-4 showed that the detailed router cannot resume from its own bounded
route: it reads some of its first-round wires back as non-orthogonal
(DRT-1010) and stops, with or without the ECO's edits. eco-5 routes the nets
that the second round changes in a session of their own, in which every other
net's wires stand as special wires, so that the router takes them as fixed
shapes and neither reads them back nor moves them. The routed nets' wiring is
then spliced into the patched layout. The round starts from eco-3p's
first-round layout, with 7 threads, beside the clean-clone `make signoff` of
5e502f1 on 8 threads.

The stage
---------

flow/eco_route.tcl keeps eco-4's repairs and then:

1. writes the patched layout as DEF with the incremental global route's guides
   (5_4_eco_route_patched.def and .guide);
2. runs flow/eco_held_route.tcl in a new session from that DEF. Every net
   with wires becomes special, and its wires become special wires, shape by
   shape (54,368 nets, 1,296,596 shapes). The 1,761 nets without wires stay
   regular, and the router routes only those;
3. splices the routed nets' DEF entries into the patched DEF, and reads the
   result into a new database (flow/def_to_odb.tcl);
4. checks antennas, fills, connects the supplies, extracts and reports
   (flow/eco_assemble.tcl).

`make eco-route` runs the stage, and the final stage takes its layout
(``ECO_ROUNDS=1`` takes the first round's). The first round is unchanged.

Session figures before the route, on eco-3p's extracted layout, are eco-4's:
setup -7.898 to -4.240 ns, hold -0.986 to -0.026 ns, 638 slew and 13
capacitance violations repaired, 321 antenna diodes and 498 cells added, and
1,716 nets taken up, 1,761 with the diodes' and ports' nets.

Faults found in the stage
-------------------------

* The first route session stopped in its guide check::

     [ERROR DRT-0218] Guide is not connected to design for net _00011_

  The guides of the held nets were still in the database, and the router
  checked them against pins that those nets no longer route to. The held
  nets' guides are now cleared. The route session and the steps after it
  were then run by hand from the stage's first session's outputs, with the
  stage's own scripts.
* The database read from DEF had no supply connection rules, so the fill
  was left unconnected (ODB-0378). flow/def_to_odb.tcl now sets the grid
  stage's two rules.

Attempt 1: the global route's guides, twenty iterations
-------------------------------------------------------

The router took 1 h 58 min for iterations 0 to 20. Its violations, all on
the 1,761 routed nets against each other and against the held wires:

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          69,498      7          27,319      14         21,586
1          62,305      8          26,270      15         20,882
2          49,321      9          25,302      16         20,464
3          36,456      10         23,835      17         28,415
4          32,173      11         23,091      18         24,190
5          30,198      12         22,624      19         22,498
6          28,431      13         22,139      20         20,856
=========  ==========  =========  ==========  =========  ==========

The routed nets took 649,489 um of wire. The assembled layout's session
gave, on its extracted parasitics::

   worst slack max -13.789
   worst slack min -0.262
   tns max -307.463

   _59137_/A0                              0.75   10.31   -9.56 (VIOLATED)

The total negative slack fell from -434.2 to -307.5 ns, but the worst path
runs through net25299, a net of two pins 225 um apart from a repair buffer to
a mux4. Its guides span 1,463 um, since the incremental global route sent it
round the overflow, and the router gave it 2,886 um of wire, whose slew of
10.3 ns set the worst path. Of the 1,761 routed nets, 40 have guides that
span more than twice their pins' half-perimeter and 100 um more; the longest
route is 5,586 um for a half-perimeter of 670 um (net23933).

This layout was not taken to sign-off.

Attempt 2: direct guides, seven iterations
------------------------------------------

The route session now gives each of those 40 nets one guide over its pins'
box on each routing layer, snapped to the global route's cells, and keeps
their pin access guides, so that the router takes the direct path whether
tracks are free or not. The router stops after iteration 6, where the first
attempt stood at 28,431 violations.

The router took 29 minutes. Its violations per iteration were 64,658,
55,617, 43,313, 32,210, 28,224, 26,459 and 24,856, and the routed nets took
558,830 um of wire, against 649,489 um in the first attempt. The route
session's script was edited while it ran; the session wrote its DEF and then
stopped on the edited text (``invalid command name``), so it exited with
status 1. Its DEF is complete (it ends in END DESIGN, and all 1,761 routed
nets were spliced), and the committed script holds the edit: iterations 0 to
6 by default, and the guide rule above. The assembled layout's session gave
-6.777 ns of setup and -0.020 ns of hold, and 82 antenna nets.

Sign-off
--------

`make signoff ECO_ROUNDS=2` in the round's build, with 7 threads and the
first round as the default then, took the layout through the final stage and
sign-off, which gave SIGNOFF OPEN with 21 checks passed and the same seven
open as on eco-3p. The own checks of that
run did not finish: the clock report's make, which does not inherit the
command line's ``-o``, began the round again from its changed scripts and was
stopped. The clean clone's run of the committed flow has them
(README).

==================================  ======================  ======================
Figure (sign-off)                   eco-3p                  eco-5
==================================  ======================  ======================
setup func ss / tt / ff             -7.898 / +2.051 /       -6.777 / +1.723 /
                                    +3.564 ns               +3.258 ns
setup func ss, endpoints and sum    245, -432.4 ns          215, -296.5 ns
recovery shift ss                   -2.499 ns               -1.333 ns
hold ss / tt / ff                   -0.986 / -1.054 /       +0.115 / +0.012 /
                                    -0.808 ns               -0.020 ns
slew / capacitance misses at ss     1,895 / 101             1,579 / 80
antenna nets                        284                     82
router checker faults               39,244                  38,700
DRC violations (kit deck)           95,277                  77,121
LVS shorts / SRAM met1 wires        1,398 / 109,240         1,418 / 89,368
core_clk latest and skew at ss      8.207 / 3.290 ns        6.249 / 1.358 ns
clock-path slew at ss, core_clk     6.750 / 3.262 ns        1.439 / 3.012 ns
and lane_clk2
core_clk port-register skew at ss   0.601 ns                0.593 ns
IR drop, power (estimates)          0.47%, 110.48 mW        0.47%, 110.30 mW
==================================  ======================  ======================

The clock figures come from `make clock-report` on the clean clone's layout,
which equals this run's (below). 44 of the 1,761 nets that the round routed
are clock nets, and the core_clk tree's latest arrival fell by 1.958 ns.

The hold misses left are two endpoints of the lock synchroniser at ff
(u_lock_sync_reg.q[1], -0.020 ns), which the round's hold repair left at
-0.026 ns in its session (RSZ-0064). The worst setup path is the grant
queue's read pointer, from read_pointer[0] to read_pointer[2]. It runs
through two clkbuf_1 buffers of the repairs, wire25326 and wire25308, which
drive 365 fF and 359 fF of routed wire with slews of 3.0 and 6.6 ns and take
1.9 and 4.7 ns: far more wire than the repairs sized them for. The worst slew
is on rst_reg_sync_n, whose pins span 650 um from a mux2_8 at the south edge
to five buffers and a flop beside the register port (8.12 ns at
place21435/A, 923 fF on the driver). The round changed 1,761 nets and kept
every other wire, and the DRC count fell by 18,156. Its diodes at the 321 pins over a ratio took the antenna nets from 284 to 82; 12
of the 82 end on SRAM pins.

The committed stage, run under make with 8 threads in the clean clone of
dea27fe from the first round's layout, wrote a routed DEF, a database and a
final DEF byte for byte equal to this run's.

Outcome
-------

The second round is now in the flow's chain: the final stage takes its
layout, and ``ECO_ROUNDS=1`` keeps the first round's. It is the sixth
timing attempt, the fourth antenna attempt and the fifth routing attempt.

eco-6 (runs/eco-6.rst) found that this round's repairs sized their buffers on
wire load, and repeats the round with the changed nets estimated from
placement, followed by a third round.
