place-8 and route-2: the speed script, and one more global route
================================================================

place-8 differs from place-7 only in synthesis. With ABC's speed script in
place of its area script (flow/config.mk), the same RTL maps to 47,934 cells
instead of 62,455, with 0.501 mm2 of cells against 0.497 mm2. A copy of the
flow with this change had been placed and routed globally beside route-1
(runs/route-1.rst). place-8 repeats it in the project's own build and gives
the same figures to the last digit, so the copy's global route stands for
place-8.

=======================================  ===========  ===========
Figure                                   place-7      place-8
=======================================  ===========  ===========
cells after synthesis                    62,455       47,934
utilization at the start of placement    45.9%        46.3%
band density after global placement      58.9%        59.6%
setup WNS at detailed placement (ns)     +0.899       +0.760
hold WNS at detailed placement (ns)      +0.013       +0.011
total HPWL of placed nets                3.70 m       3.54 m
global route overflow at placement       stopped      53,487
=======================================  ===========  ===========

The floorplan check passes on place-8's database after scan stitching (all
320 capture registers within 30 um of their pins), `signoff run --early`
passes on its placed database, and the scan shift simulation passes through
all twelve chains (234 flops on each lane chain, 1,368 on reg_clk, 1,134 or
1,135 on each core_clk chain).

Clock tree
----------

route-2 builds the trees on place-8 as in route-1. The tree builder's report
at the slow corner, with estimated parasitics::

   Clock core_clk
      6.35 source latency u_tables.g_exclude[14].u_entry_b.q[21]$_DFF_P_/CLK ^
     -4.66 target latency u_ring_write.excluded$_DFFE_PN0P_/CLK ^
     -0.19 CRPR
      1.91 setup skew

=========  ==============  =================================
Clock      Latest (ns)     Worst pair, latest less earliest
=========  ==============  =================================
core_clk   6.35            1.69 ns (limits 3.0 ns, 0.6 ns)
reg_clk    5.15            1.72 ns
lane_clk0  3.70            0.85 ns (limit 0.5 ns)
=========  ==============  =================================

The average wire from the core_clk root to a register sink is 1,733 um. After
repair, setup is +0.198 ns and hold +0.051 ns, with 367 hold buffers. These
are estimates on the SRAM's typical-only model and on estimated parasitics.

Global route
------------

Two global routes of detailed placements were run beside route-2, each on a
copy of the flow with one change:

=====================================  ============  =============  ============
Figure                                 place-8       place-7 with   place-7
                                                     routability-   (route-1)
                                                     driven gpl
=====================================  ============  =============  ============
synthesis                              speed script  area script    area script
setup WNS at detailed placement (ns)   +0.760        +0.678         +0.899
hold WNS at detailed placement (ns)    +0.011        +0.051         +0.013
global route wirelength                6.71 m        7.15 m         not finished
global route overflow                  53,487        54,387         not finished
=====================================  ============  =============  ============

The routability-driven placement ended with a weighted congestion of 1.21
and inflated the cells by 24.7%::

   [INFO GPL-1005] Routability final weighted congestion: 1.2136
   [INFO GPL-1012] Total routability artificial inflation: 197059.81 (+24.70%)

so the placer's own estimate also finds more wire than the band can carry.
Both changes together (speed script and routability-driven placement, band
density 61.7% after global placement, +0.272 ns at detailed placement) made
the global route worse, not better: 96,120 overflow and 7.57 m of wire, with
met3 and met4 at 74% and 62% of their capacity. Where that overflow lies was
not examined.
Either change takes the overflow to about 54,000, and neither comes near zero,
which agrees with the track count in route-1: the east quarter of the band
needs about as many horizontal tracks as it has.

route-2's own global route, after the tree and with the router's progress
lines on, ran 205 rip-up iterations in five rounds over about 35 minutes
without closing, and was stopped. Detailed routing, fill, GDS, extraction and
the sign-off of the layout were not run.
