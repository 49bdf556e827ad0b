eco-7: the first ECO round with placement estimates
===================================================

eco-6 left the first ECO round as it was, so its repairs still fell back to
wire load for every net they changed (EST-0027). This experiment gives the
first round the same estimate as the later ones and runs all three rounds
again from route-6's detailed route, in a build of its own with 8 threads.
The change is kept as runs/eco-7/eco_estimate.patch and is not part of the
flow.

The first attempt placed the estimate after the diodes, as the later rounds
do, so the extraction ran with the 939 new diodes on the routed pins, and
it stopped::

   [ERROR ODB-0390] order_wires failed: net net21214, shorts to another term at wire point (1194390 882810)

The extraction now stays ahead of the diodes, and its SPEF is read again
over the estimate. The later rounds extract after their diodes (321 and 76
of them in eco-6) and did not meet this fault, but they could.

=================================  ===============  ===============
Figure (rounds' own sessions)      eco-6            eco-7
=================================  ===============  ===============
round 1 setup after repair         -6.340 ns        +0.033 ns
round 1 setup after its route      -7.898 ns        -4.776 ns
round 1 setup sum after its route  -420.0 ns        -156.3 ns
round 1 hold after its route       -0.986 ns        -0.852 ns
round 1 router violations          300,286          293,041
round 2 nets routed                1,432            1,046
round 2 router violations          23,626           17,352
round 2 setup after its route      -3.733 ns        -4.246 ns
round 3 nets routed                484              360
round 3 router violations          10,303           4,017
round 3 setup after its route      -2.228 ns        -1.958 ns
round 3 setup sum after its route  -59.3 ns         -77.0 ns
round 3 hold after its route       +0.015 ns        +0.030 ns
antenna nets after round 3         30               27
=================================  ===============  ===============

Sign-off
--------

`make signoff` in the experiment's build (8 threads) took the third round's
layout through the final stage, GDS and sign-off: SIGNOFF OPEN with 21 checks
passed and the same seven open as eco-6.

==================================  ======================  ======================
Figure (sign-off)                   eco-6                   eco-7
==================================  ======================  ======================
setup func ss, worst                -2.228 ns               -1.958 ns
setup func ss, endpoints and sum    55, -58.4 ns            82, -75.5 ns
recovery shift ss                   met (+0.185 ns)         -0.876 ns (172
                                                            endpoints, rst_reg_n)
hold shift tt                       -0.027 ns (scan_in[5])  -0.011 ns (scan_in[7])
slew / capacitance misses at ss     1,277 / 9               1,280 / 6
antenna nets                        30                      27
router checker faults               38,656                  38,603
DRC violations (kit deck)           77,269                  78,927
LVS shorts                          1,437                   1,519
core_clk port-register skew at ss   0.590 ns                0.609 ns
==================================  ======================  ======================

Outcome
-------

The estimate lets the first round's repairs reach +0.033 ns in their session,
against -6.340 ns on wire load, and its route then reads -4.776 ns against
-7.898 ns. After the later rounds the two flows end close together: eco-7 has
the better worst setup and hold, eco-6 the smaller setup sum and a met shift
recovery, which eco-7 misses on the register port's reset (rst_reg_n to the
profile staging registers), and slightly fewer DRC violations and LVS shorts.
Neither result settles the choice, so the flow keeps eco-6's first round. The
own checks and the clock report were not run on eco-7, and the remaining
spread between the runs (0.27 ns of worst setup) is of the size that each
route over the overflow moves the figures by.
