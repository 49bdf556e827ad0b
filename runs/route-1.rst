route-1: clock trees and global route of place-7
================================================

The first clock tree and global route of the design, on place-7. Detailed
routing was not started, because the global route overflows (below).

Clock trees
-----------

The first tree run put each root buffer among its sinks, so the outside
driver of each clock pin (buf_2 by the specification) charged a stub of over a
millimetre::

   clkbuf_0_reg_clk/A                      0.75    3.35   -2.60 (VIOLATED)
   reg_clk                                 0.20    0.45   -0.25 (VIOLATED)

Each clock pin now gets a clkbuf_16 just inside the core, and the tree
builder is given the six root nets and the 279 clock-gate outputs by name, so
that it builds only below them. Its own skew report at the slow corner, with
estimated parasitics, names the worst pair of each clock::

   Clock core_clk
      5.57 source latency u_read_side.u_packer.g_part_group[4].stored_b[6]$_SDFF_PP0_/CLK ^
     -3.96 target latency u_read_side.u_packer.ready_registered$_DFF_PN0_/CLK ^
      0.40 clock uncertainty
     -0.18 CRPR
      1.82 setup skew

=========  ======  ==============  =================================
Clock      Sinks   Latest (ns)     Worst pair, latest less earliest
=========  ======  ==============  =================================
core_clk   2,342   5.57            1.61 ns (limits 3.0 ns, 0.6 ns)
reg_clk    374     4.75            1.40 ns
lane_clk0  89      3.47            0.85 ns (limit 0.5 ns)
=========  ======  ==============  =================================

The sinks are those of the root nets (registers, clock gates and SRAM clock
pins). The average wire from the core_clk root to a sink is 1,444 um. The
stock tree builder misses both core_clk limits by far, and the plan's
hand-placed trunk (doc/plan.rst, Clock tree) is not built yet. These figures
rest on estimated parasitics and on the SRAM's typical-only model, and are
estimates. The project's clock report, which reads the extracted layout, has
not run.

After the tree, repair left setup at +0.148 ns and hold at +0.050 ns (337 hold
buffers, with scan_en free so that shift paths are repaired too).

Global route
------------

The global route of this database (met1 to met4, 20% of each layer held back)
was stopped unfinished after 72 minutes. Its log had no progress lines, and the
stage now runs the router with -verbose. A copy of place-7 with the channels
open along their whole length, routed from its detailed placement, ended with congestion
after about 70 minutes::

   met1            303387        273348           90.10%             9 /  1 / 45316
   met2            286908        275342           95.97%             1 / 16 / 36413
   met3            211889        136054           64.21%             6 /  1 / 6117
   met4            132391         65446           49.43%             1 /  5 / 2146
   Total           934575        750190           80.27%            17 / 23 / 89992

Closing the deep channels removed the nets that crossed the macros between
two channels, but the band itself is short of horizontal tracks. Every net
that runs east or west past a point of the band must cross the band's height
of 331 um, which holds about 973 met1 and 487 met3 tracks, about 1,170 after
the router's 20% margin and fewer once the met1 rails and cell pins are
counted. Counting the placed nets whose pins lie on both sides of each
vertical line:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
x (um)     300    700    1000   1300   1600   1800   1900   2000   2200
nets       642    659    814    815    781    967    1,315  1,131  1,040
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The east quarter, where the demappers, the packer and the output stage lie,
needs about as many tracks as the band has. Of the 1,315 nets across x = 1,900
um, 696 are driven by buffers that placement added on long nets and 160 are
the packer's own partial-group and beat registers. The packer spreads over
about 600 um of the band, and its shifting network crosses that width.

Figures of the three placements that were routed or counted:

=================================  ===============  ===============  ===============
Figure                             channels open    deep channels    deep channels
                                                    shut             shut, ABC speed
=================================  ===============  ===============  ===============
cells after synthesis              62,455           62,455           47,934
setup WNS at placement (ns)        +0.837           +0.899           +0.760
total HPWL of placed nets          3.92 m           3.70 m           3.54 m
nets longer than 500 um            959              872              885
global route overflow              89,992           stopped          53,487
=================================  ===============  ===============  ===============

A synthesis with ABC's speed script (47,934 cells against 62,455), placed
with the deep channels closed, met +0.760 ns at placement with a total HPWL of
3.54 m, only 4% less wire. Its global route, from detailed placement, ended
with congestion after 33 minutes::

   met1            296293        240235           81.08%             8 /  2 / 28914
   met2            286908        254982           88.87%             2 /  7 / 19854
   met3            211889        133303           62.91%             8 /  1 / 3326
   met4            132391         64138           48.45%             1 /  4 / 1393
   Total           927481        692658           74.68%            19 / 14 / 53487

Of the overflow in the first 20,000 tiles of its report, the band's share lies
almost all east of x = 1,800 um (1,708 of 1,908), the channels carry 1,415,
and 21,481 lies over the macros, where the router spills what the band and
the channels cannot take.

Not run: detailed routing, antenna repair, fill, GDS, extraction and the
sign-off of the layout. The next step is to cut the east-west traffic in the
east quarter (the packer's shifting network and the nets that placement
buffers there) or to give the output stage the east row ends, before routing
again.
