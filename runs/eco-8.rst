eco-8: the typical corner in the ECO rounds
===========================================

eco-6 met hold at the slow and fast corners, which the ECO rounds time, but
sign-off found one miss at the typical corner in shift mode::

   Startpoint: scan_in[5] (input port clocked by core_clk)
   Endpoint: u_tables.g_exclude[15].u_entry_a.q[29]$_DFF_P_
   3.1832   data arrival time
   3.2100   data required time
   -0.0268   slack (VIOLATED)

The flop sits behind a clock gate and two pad buffers, so its clock arrives
at 3.28 ns at tt. From the fast to the typical corner that branch gains more
delay than the input's chain of hold cells, and the same path had +0.042 ns at
ff. The rounds now add a typical corner to the slow and fast ones, with the
typical cell library and parasitics extracted with the nominal rules
(flow/eco_common.tcl, a84b694). Every repair sees all three corners.

The clean clone ran `make signoff` on a84b694 with 8 threads and an empty
HOME. Since the change is in the script that all three rounds share, it ran
the rounds again from route-6's detailed route.

Rounds
------

=================================  ===============  ===============
Figure (round's own session)       eco-6            eco-8
=================================  ===============  ===============
round 1 setup after route          -7.898 ns        -7.225 ns
round 1 setup sum after route      -420.0 ns        -280.7 ns
round 1 hold after route           -0.986 ns        -0.042 ns
round 1 run time                   4,025 s          2,901 s
round 2 cells added                508              399
round 2 nets routed                1,432            696
round 2 router violations, iter 6  23,626           10,435
round 2 setup after route          -3.733 ns        -2.454 ns
round 3 setup after repair         -0.361 ns        -1.269 ns
round 3 cells added                131              110
round 3 nets routed                484              339
round 3 router violations, iter 6  10,303           2,196
round 3 setup after route          -2.228 ns        -4.004 ns
round 3 hold after route           +0.015 ns        +0.031 ns
=================================  ===============  ===============

The first round's hold repair now sees the typical corner, and its layout
ends with 0.042 ns of hold to go instead of 0.986 ns. The second round starts
from fewer misses, so it changes fewer nets and its route leaves fewer
violations. The third round's route lost 2.7 ns of setup on the same path
family as eco-6's worst, from the grant queue's read pointer to the walker's
pilot register, whose nets it routes again round the overflow.

Sign-off
--------

SIGNOFF OPEN with 21 checks passed and the same seven open. Scan shift
through all twelve chains, the floorplan check, the 27 latency cases and the
four-state reset check passed. The clock report failed on its figures, as
before. Figures come from sign-off's report and the clock report of the run.

====================================  ======================  ======================
Figure (sign-off)                     eco-6                   eco-8
====================================  ======================  ======================
setup func ss / tt / ff               -2.228 / +2.014 /       -4.004 / +1.939 /
                                      +3.197 ns               +3.172 ns
setup func ss, endpoints              55                      69
setup shift ss (recovery included)    +0.185 ns               +0.499 ns
hold func ss / tt / ff                +0.124 / +0.045 /       +0.179 / +0.052 /
                                      +0.015 ns               +0.025 ns
hold shift ss / tt / ff               +0.124 / -0.027 /       +0.179 / +0.052 /
                                      +0.015 ns               +0.025 ns
slew / capacitance misses at ss       1,277 / 9               3,617 / 17
antenna nets                          30                      32
router checker faults                 38,656                  38,766
DRC violations (kit deck)             77,269                  75,286
LVS shorts                            1,437                   1,445
core_clk insertion / skew at ss       6.467 / 1.565 ns        6.237 / 1.329 ns
lane_clk0 skew at ss                  0.602 ns                0.598 ns
clock-path slew at ss, worst          3.013 ns (lane_clk2)    2.738 ns (lane_clk1)
IR drop                               0.47%                   0.47%
====================================  ======================  ======================

Hold is met in both modes at every corner. Setup at ss is 1.8 ns worse, and
the slew misses nearly tripled. The worst slew is on the net of place22607
(5.639 ns at ss), which also carries the diode eco_diode_240 of the first
round.

What it shows
-------------

Timing the typical corner in the rounds closes hold. The setup figure after
three rounds moves by about 2 ns with the nets that each round routes again,
as eco-6, eco-6r4 and eco-7 showed, so the rounds cannot close the worst path
across the band. The change stays in the flow, and rtl-1 builds on it
(runs/rtl-1.rst).
