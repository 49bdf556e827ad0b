place-20: repair at placement against the routed wire capacitance
=================================================================

rtl-3's sign-off counts 3,650 pins over the slew limit (0.75 ns, from the
SDC) at ss_100C_1v60. The pins lie on 1,017 nets, all of them signal nets.
Of the 920 that the third round's slow SPEF names, the median spans 422 um
between its pins and carries 0.163 pF, that is 0.40 fF per um of its pins'
box, against 0.172 fF/um for the met1 wire that the placement estimate
assumes. Over every signal net of rtl-3 longer than 100 um, the extracted
capacitance against that estimate is:

==================  =======  ================  ===================
Span between pins   Nets     Median ratio      Third quartile
==================  =======  ================  ===================
100 to 200 um       3,238    1.60              1.90
200 to 300 um       1,443    1.59              1.90
300 to 400 um       1,241    1.57              1.84
400 to 500 um       797      1.73              2.33
500 to 600 um       238      1.65              2.38
==================  =======  ================  ===================

The repair after placement (flow/repair.tcl) therefore buffers nets for
wires about 40% lighter than they are routed, since routes detour round the
overflow, and the ECO rounds cannot buffer a routed net on its extracted
parasitics: in rtl-3's rounds repair found 1,060 drivers over the slew
limit and resized 8.

Change tried
------------

The repair after placement estimates signal wires at 1.8 times the
capacitance of met1 (`set_wire_rc -signal` before `estimate_parasitics
-placement`), about the upper third of the measured ratios. Nothing else
changes. It ran under make with 4 threads from rtl-4's global placement
(runs/rtl-4.rst) to the global route, in a worktree build of its own,
and is compared with rtl-4's own stages, which ran at the same time with 8
threads from the same placement. The global route's figures use its own
parasitics, and the slew count is that of `report_check_types -max_slew
-violators` at ss_100C_1v60 with scan_en and test_mode free, as in repair.

Result
------

=======================================  ===================  ===================
Figure                                   rtl-4                place-20
=======================================  ===================  ===================
slew / capacitance drivers found by      89 / 30              1,480 / 45
repair after placement
buffers inserted by that repair          297 in 84 nets       964 in 855 nets
instances resized by that repair         75                   1,055
design area after the clock tree         3.499 mm2            3.515 mm2
worst band line at detailed placement    83.3% (x 1,870 um)   83.3% (x 1,870 um)
band lines at 80% or more                12                   13
nets in two channels of one row          486                  490
global overflow                          63,559               66,978
global route wire                        6.572 m              6.632 m
setup at the global route (WNS / TNS)    -2.722 / -323.7 ns   -2.328 / -175.0 ns
hold at the global route                 -1.656 ns            -1.697 ns
pins over the slew limit at the global   2,939                2,282
route, ss_100C_1v60
=======================================  ===================  ===================

For reference, rtl-3's global route gives 2,632 pins over the slew limit
on the same count, and its sign-off 3,650.

The heavier estimate buffers ten times as many nets, cuts the slew misses at
the global route by 22% and the setup sum by 46%, and costs 0.5% of area and
5% more overflow. The global route still detours the nets that repair
buffered, so most of the slew misses stay. The change is not part of the
flow: the slew misses come from the same detours as the rest, and a gain of
a fifth at the global route does not bring the class near zero. This is the
fifth attempt on the electrical class, after runs/eco-1.rst, runs/eco-6.rst,
runs/rtl-1.rst and runs/rtl-3.rst.
