eco-9: a fourth and a fifth ECO round on rtl-3's layout
=======================================================

rtl-3 took its final layout from the third ECO round: setup -0.406 ns at
ss_100C_1v60 in func mode (5 endpoints, -0.637 ns in sum, at sign-off), hold
met at every corner, and 36 antenna nets. Each round had cut the antenna nets
(295, 63, 36 in the rounds' own checks) and the held route's markers (6,583
and 1,707 in the second and third rounds), and the third round had taken
setup from -1.204 to -0.406 ns. This run asks whether further rounds of the
same script go on converging.

Run
---

The flow of this commit, with the Makefile's fourth and fifth rounds, ran
`flow/eco_route.tcl` on rtl-3's third-round layout and then on its own
fourth-round layout, with 8 threads, in a scratch build that held rtl-3's
stages by their stamps. The figures are the rounds' own, after their
routes, with parasitics extracted in a session of their own.

=====================================  ==============  ==============  ==============
Figure (round's own, after its route)  round 3         round 4         round 5
                                       (rtl-3)         (eco-9)         (eco-9)
=====================================  ==============  ==============  ==============
setup at ss_100C_1v60, worst           -0.406 ns       -0.354 ns       -0.411 ns
setup sum at ss_100C_1v60              -0.533 ns       -0.474 ns       -0.470 ns
hold, worst at any corner              +0.033 ns       +0.033 ns       +0.033 ns
cells added by the round               68              36              20
nets routed                            176             76              43
held route markers                     1,707           1,027           536
antenna nets after the round           36              20              14
slew / capacitance misses at ss,       1,060 / 4       1,047 / 2       1,038 / 2
repair's count before its repairs
=====================================  ==============  ==============  ==============

In the fourth round the repairs found 6 endpoints failing setup, resized 6
cells and swapped the pins of 3, and ended with no setup miss on their
estimate. After the route the worst path was the one of rtl-3::

   u_read_side.g_demap[3].u_demap.metric_q3[1] (clk 4.819 ns)
     _27933_ or4_4   0.293 pF  1.642 ns
     _28888_ maj3_4            1.585 ns
     ...
   scaled_q6[5]/D   arrival 17.414 ns, required 17.060 ns, slack -0.354 ns

The or4_4 stands at x 1,003.7 um, y 1,253.9 um, in the channel between
banks 1 and 2 of the north row, and its two loads at x 1,438.9 and
1,446.7 um, in the channel between banks 2 and 3. The net crosses bank 2,
where the signal layers have no tracks, so its route runs down one channel,
along the band and up the other: 0.293 pF for 435 um between the pins. The
repairs estimate new nets from placement and cannot see that detour, so
the fifth round's changes again came out slower after their route. The
next endpoints after the fourth round were the walker's cw_remaining[5]
(-0.072 ns), the ring writer's excluded flag (-0.043 ns) and the grant
queue's head[15] (-0.003 ns).

Decision
--------

The final stage takes the fourth round's layout (`ECO_ROUNDS ?= 4`): it
gains 52 ps of setup and 16 antenna nets on rtl-3's layout, with hold
unchanged. The fifth round is not kept: its setup went back to -0.411 ns,
and the setup of the rounds is not converging on nets that cross a macro.
The cause stays the one of runs/place-17.rst: cells on nets across a macro,
which a round cannot move.

Sign-off in the clean clone (eco-9s)
------------------------------------

The clean clone of rtl-3 was brought to e94bf38 with 3 threads beside the
runs rtl-4 and place-20. `make signoff` kept every stage up to the third
round by its stamp and ran the fourth round, the final stage, GDS,
sign-off and the own checks. The fourth round reproduced the scratch run's
figures (-0.354 / +0.033 ns, 20 antenna nets).

Sign-off gave SIGNOFF OPEN with 21 checks passed: every check that fails
does so only on items that signoff/pending lists (routing, antenna, DRC,
LVS, slack, clocks, electrical), where rtl-3 had failed on the parasitics
row that asked for its removal.

==================================  ======================  ======================
Figure (sign-off)                   rtl-3                   eco-9s
==================================  ======================  ======================
setup func ss / tt / ff             -0.406 / +2.846 /       -0.354 / +2.797 /
                                    +3.850 ns               +3.812 ns
setup func ss, endpoints and sum    5, -0.637 ns            6, -0.475 ns
setup shift ss / tt / ff            +0.217 / +3.810 /       +0.216 / +3.810 /
                                    +4.261 ns               +4.261 ns
hold func ss / tt / ff              +0.070 / +0.056 /       +0.070 / +0.056 /
                                    +0.033 ns               +0.033 ns
hold shift ss / tt / ff             +0.185 / +0.056 /       +0.187 / +0.041 /
                                    +0.033 ns               +0.033 ns
antenna nets                        36                      20
slew / capacitance misses at ss     3,650 / 2               3,660 / 2
router checker faults               37,801                  37,831
DRC violations (kit deck)           53,225                  53,521
LVS shorts / SRAM met1 wires        1,141 / 52,660          1,141 / 52,833
core_clk insertion / skew at ss     6.805 / 2.002 ns        6.805 / 2.002 ns
core_clk port-register skew at ss   1.088 ns                1.091 ns
lane clock skews at ss              0.293 / 0.330 /         0.294 / 0.330 /
                                    0.184 / 0.281 ns        0.186 / 0.281 ns
Gray bus delay / spread, worst      1.215 / 0.792 ns        1.220 / 0.797 ns
capture lead on clk1, least         0.278 (ss), 0.085 (ff)  0.278 (ss), 0.085 (ff)
IR drop / power                     0.34%, 108.52 mW        0.34% (5.5 mV),
                                                            108.52 mW
==================================  ======================  ======================

IR drop and power rest on the SRAM's typical-only model and are estimates.
The scan shift through all twelve chains, the 27 latency cases and the
four-state reset check passed; the floorplan check is open on utilization,
its one listed item; the clock report failed on its figures, as on rtl-3.
The fourth round's 36 new cells and 76 routed nets added 296 kit deck
violations and 30 router faults, against 16 antenna nets and 52 ps of
setup gained.
