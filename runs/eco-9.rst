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
