Runs
====

Each row is one run of the flow on the full design, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold, with ideal clocks up to detailed placement.
Parasitics are estimated, except for route-5, whose figures are sign-off's on
the extracted layout. Overflow is the global router's total, and DRC is the
kit deck's count on the GDS. Proxy overflows are from a short global route and
stand in runs/route-3.rst and runs/route-4.rst.

=========  ========  ============  =====================  =========  ========  =====  ======  ==============
Run        RTL       Stage         core_clk WNS / TNS     Hold WNS   Overflow  Area   DRC     Record
=========  ========  ============  =====================  =========  ========  =====  ======  ==============
place-1    d2d6368   detail place  -3.769 / -88.41 ns     +0.013 ns  see note  3.532  n/a     place-1.rst
place-2    381718a   detail place  +1.531 / 0 ns          +0.014 ns  see note  3.526  n/a     place-2.rst
place-3    381718a   detail place  +1.233 / 0 ns          +0.012 ns  83,390    3.532  n/a     placement.rst
place-4    381718a   detail place  -0.347 / -0.347 ns     +0.073 ns  not run   3.545  n/a     place-4.rst
place-5    381718a   repair        n/a (legalisation)     n/a        not run   3.560  n/a     place-4.rst
place-6    381718a   repair        n/a (legalisation)     n/a        not run   3.554  n/a     place-4.rst
place-7    381718a   detail place  +0.899 / 0 ns          +0.013 ns  see r-1   3.517  n/a     place-4.rst
route-1    381718a   global route  +0.148 / 0 ns (CTS)    +0.050 ns  stopped   3.571  n/a     route-1.rst
place-8    381718a   detail place  +0.760 / 0 ns          +0.011 ns  53,487    3.522  n/a     route-2.rst
route-2    381718a   global route  +0.198 / 0 ns (CTS)    +0.051 ns  see note  3.577  n/a     route-2.rst
route-3    381718a   global route  stopped (GRT-0228)     n/a        75,969    n/a    n/a     route-3.rst
place-9    381718a   detail place  +0.760 / 0 ns          +0.011 ns  proxy     n/a    n/a     route-3.rst
place-10   381718a   detail place  -0.681 / -20.674 ns    +0.088 ns  proxy     n/a    n/a     route-3.rst
place-11   381718a   detail place  -1.513 / -2.106 ns     +0.011 ns  proxy     n/a    n/a     route-3.rst
cts-trunk  381718a   clock tree    -0.056 ns (CTS)        +0.043 ns  not run   n/a    n/a     cts-trunk.rst
place-12   381718a   detail place  +0.534 / 0 ns          +0.059 ns  proxy     3.527  n/a     route-4.rst
place-13   381718a   detail place  +0.099 / 0 ns          +0.058 ns  proxy     3.527  n/a     route-4.rst
place-14   381718a   detail place  +0.782 / 0 ns          +0.012 ns  proxy     3.525  n/a     route-4.rst
place-15   381718a   detail place  +0.503 / 0 ns          +0.011 ns  proxy     3.524  n/a     route-4.rst
route-4    381718a   global route  stopped in repair      n/a        101,093   n/a    n/a     route-4.rst
route-5    381718a   sign-off      -4.774 / -646.6 ns     -1.159 ns  73,314    3.572  78,240  route-5.rst
synth-fsm  381718a   synthesis     n/a                    n/a        not run   n/a    n/a     synth-fsm.rst
place-16   d8ed6a4   detail place  +0.743 / 0 ns          +0.007 ns  see r-6   3.503  n/a     place-16.rst
cts-fish   d8ed6a4   clock tree    +0.156 / 0 ns (CTS)    +0.033 ns  n/a       3.539  n/a     cts-fishbone.rst
route-6    d8ed6a4   sign-off      -8.407 / -809 ns       -0.094 ns  61,372    3.539  65,280  route-6.rst
release    d8ed6a4   --release     -8.407 / -809 ns       -0.094 ns  61,372    3.539  65,280  release-1.0.rst
place-17   d8ed6a4   detail place  -6.712 / -257.6 ns     +0.073 ns  not run   3.582  n/a     place-17.rst
eco-1      d8ed6a4   sign-off      -5.761 / -268.2 ns     -0.173 ns  61,372    3.527  80,394  eco-1.rst
eco-2      d8ed6a4   sign-off      -8.888 / -574.8 ns     -0.175 ns  61,372    n/a    n/a     eco-2.rst
eco-3      d8ed6a4   sign-off      -8.040 / -414.0 ns     -0.646 ns  61,372    3.532  93,880  eco-3.rst
eco-3p     d8ed6a4   sign-off      -7.898 / -432.4 ns     -0.808 ns  61,372    3.534  95,277  eco-3.rst
eco-4      d8ed6a4   ECO round 2   stopped (DRT-1010)     n/a        61,372    n/a    n/a     eco-4.rst
eco-5a     d8ed6a4   ECO round 2   -13.789 / -307.5 ns    -0.262 ns  61,372    n/a    n/a     eco-5.rst
eco-5      d8ed6a4   sign-off      -6.777 / -296.5 ns     -0.020 ns  61,372    3.538  77,121  eco-5.rst
eco-6a     d8ed6a4   ECO round 3   -2.114 / -56.45 ns     -0.002 ns  61,372    n/a    n/a     eco-6.rst
eco-6      d8ed6a4   sign-off      -2.228 / -58.38 ns     -0.027 ns  61,372    3.540  77,269  eco-6.rst
eco-7      d8ed6a4   sign-off      -1.958 / -75.54 ns     -0.011 ns  61,372    3.536  78,927  eco-7.rst
eco-6r4    d8ed6a4   ECO round 4   -2.580 / -75.72 ns     -0.028 ns  61,372    n/a    n/a     eco-6.rst
cells-1a   d8ed6a4   synthesis     n/a                    n/a        not run   n/a    n/a     cells-1.rst
cells-1b   d8ed6a4   synthesis     n/a                    n/a        not run   n/a    n/a     cells-1.rst
cells-1c   d8ed6a4   synthesis     n/a                    n/a        not run   n/a    n/a     cells-1.rst
eco-8      d8ed6a4   sign-off      -4.004 / -124.7 ns     +0.025 ns  61,372    3.533  75,286  eco-8.rst
rtl-1a     dff2df2   sign-off      -4.408 / -14.46 ns     +0.012 ns  45,838    3.491  52,810  rtl-1.rst
rtl-1b     dff2df2   ECO round 3   stopped (RSZ-0074)     n/a        45,838    n/a    n/a     rtl-1.rst
rtl-1      dff2df2   sign-off      -1.254 / -8.308 ns     +0.027 ns  45,838    3.491  53,013  rtl-1.rst
rtl-2      see note  global route  n/a                    n/a        49,022    n/a    n/a     rtl-1.rst
place-18   6f7f8f4   global route  -3.665 / -527.5 ns     -3.207 ns  128,000   3.563  n/a     place-18.rst
rtl-3a     6f7f8f4   ECO round 2   stopped (ODB-0390)     n/a        49,022    n/a    n/a     rtl-3.rst
rtl-3t     6f7f8f4   ECO round 3   -0.406 / -0.533 ns     +0.033 ns  49,022    n/a    n/a     rtl-3.rst
rtl-3      6f7f8f4   sign-off      -0.406 / -0.637 ns     +0.033 ns  49,022    3.485  53,225  rtl-3.rst
eco-9      6f7f8f4   ECO round 4   -0.354 / -0.474 ns     +0.033 ns  49,022    n/a    n/a     eco-9.rst
eco-9r5    6f7f8f4   ECO round 5   -0.411 / -0.470 ns     +0.033 ns  49,022    n/a    n/a     eco-9.rst
place-19   6f7f8f4   global route  -3.366 / -416.0 ns     -1.560 ns  67,728    3.505  n/a     place-19.rst
eco-9s     6f7f8f4   sign-off      -0.354 / -0.475 ns     +0.033 ns  49,022    3.485  53,521  eco-9.rst
rtl-4      see note  ECO round 1   -2.255 / -179.8 ns     +0.020 ns  63,559    3.499  n/a     rtl-4.rst
eco-10a    6f7f8f4   ECO round 4   -1.041 / -1.365 ns     +0.033 ns  49,022    n/a    n/a     eco-10.rst
eco-10b    6f7f8f4   ECO round 5   -0.912 / -20.75 ns     +0.033 ns  49,022    n/a    n/a     eco-10.rst
place-20   see note  global route  -2.328 / -175.0 ns     -1.697 ns  66,978    3.515  n/a     place-20.rst
place-22   6f7f8f4   global route  -4.952 / -745.7 ns     -2.883 ns  49,938    3.500  n/a     place-22.rst
place-21   6f7f8f4   global route  -1.333 / -93.57 ns     -1.035 ns  55,187    3.503  n/a     place-21.rst
place-21a  6f7f8f4   sign-off      -2.121 / -60.92 ns     +0.028 ns  55,187    3.496  62,039  place-21.rst
place-21b  6f7f8f4   sign-off      -0.382 / -0.786 ns     +0.032 ns  55,187    3.496  62,850  place-21.rst
place-23   6f7f8f4   global route  -0.614 / -36.33 ns     -0.045 ns  320       3.547  n/a     place-23.rst
route-7    6f7f8f4   global route  -3.549 / -58.77 ns     -0.413 ns  742       n/a    n/a     route-7.rst
route-8    99621e6   detail route  -0.432 / -0.883 ns     -0.010 ns  0         3.560  n/a     route-8.rst
route-9    6b2e728   detail route  -0.069 / -0.241 ns     +0.024 ns  0         3.567  n/a     route-9.rst
route-10   6b2e728   detail route  -0.050 / -0.050 ns     +0.038 ns  0         3.567  n/a     route-10.rst
route-10b  6b2e728   sign-off      met (extracted)        met        0         n/a    n/a     route-10b.rst
route-11   6b2e728   detail route  as route-10            as r-10    0         n/a    n/a     route-11.rst
cts-slew   6b2e728   clock tree    not timed              not timed  not run   n/a    n/a     cts-slew.rst
route-12   6b2e728   sign-off      -0.446 / -1.982 ns     +0.031 ns  0         3.572  32      route-12.rst
route-13   6b2e728   sign-off      -0.107 / -0.221 ns     +0.047 ns  0         3.572  17      route-13.rst
route-14   a1ff764   sign-off      -0.330 / -2.040 ns     +0.033 ns  0         3.571  21      route-14.rst
route-15   8abd390   sign-off      +0.246 / 0 ns          +0.016 ns  0         3.576  18      route-15.rst
route-16   9afe52c   sign-off      -0.085 / -0.085 ns     +0.018 ns  0         3.576  17      route-16.rst
route-17   54ea923   sign-off      -0.099 / -0.099 ns     +0.049 ns  0         3.592  15      route-17.rst
=========  ========  ============  =====================  =========  ========  =====  ======  ==============


place-23 and the runs after it are on the second outline, derived with the
macros counted (doc/plan.rst, runs/first-outline.rst). Their timing is at the
global route: before repair for place-23 and route-7, whose routes
overflowed, and after repair and antenna repair for route-8 to route-10,
whose detailed routes were stopped (runs/route-8.rst, runs/route-9.rst,
runs/route-10.rst). route-10b is route-10 with its detailed routes bounded
to seven iterations in a copy, taken through sign-off; its timing is
sign-off's on the extracted layout (runs/route-10b.rst). route-11 routed
route-10b's global route again with changes to the SRAM's run-time LEF, and
cts-slew built variants of the clock tree on route-10's placement; neither
went further (runs/route-11.rst, runs/cts-slew.rst). route-12 is the flow
from a clean clone through sign-off; its timing is sign-off's on the extracted
layout (runs/route-12.rst). route-13 is route-12's layout up to detailed
routing with an ECO stage that keeps the routing stage's wires, through
sign-off; the row gives its product run l (runs/route-13.rst). route-14 lays
out the RTL after six repairs, every stage from synthesis to sign-off in one
clean clone (runs/route-14.rst). route-15 lays out deskew's new hold limits
with the tree stage's hold-back of taps that start critical paths, from
synthesis to sign-off in a build folder that started empty
(runs/route-15.rst). route-16 bounds that hold-back to 0.45 ns before the
latest register and spares taps with port registers, from synthesis to
sign-off in a build folder that started empty (runs/route-16.rst). route-17
takes route-16's placement through a tree stage that hangs far clock gates on
a second rib buffer and an ECO stage with repeaters on long nets, to
sign-off (runs/route-17.rst).

Area is the design area after repair in mm2, macros included. The global
routes of place-1 and place-2 ran with the router's default layers, which
include met5, so their congestion is not comparable. Both ended with
congestion, nearly all of it over the macro rows.

place-7 was also placed with the channels open along their whole length, for
comparison, and its global route overflowed by 89,992. route-1 and route-2 are
the clock trees and global routes of place-7 and place-8; their setup and hold
figures are at the clock tree with estimated parasitics. place-8 uses ABC's
speed script in synthesis (47,934 cells) and its overflow comes from a global
route of its detailed placement (runs/route-2.rst).

place-16, cts-fish and route-6 use the RTL with the read columns and the new
packer, synthesized without FSM recoding, whose last RTL change is d8ed6a4,
and the flow of 25dedcb; route-6's hold is at ff_n40C_1v95, its setup TNS is
sign-off's sum of the missing endpoints' slack, and its area is the design
area at the clock tree.

eco-1 is route-6's detailed route through the ECO stage, whose repairs now run
under overflow; its area is sign-off's cell and macro area.

eco-2 is eco-1 with port buffers, an experiment judged by sign-off's slack and
electrical checks only; its change is not part of the flow.

eco-3 and eco-3p are route-6's detailed route through the first ECO round with
the session's clock parasitics mended, antenna diodes and shift-mode repairs,
without and with port buffers; eco-3p's round is the flow's. Hold is at
ff_n40C_1v95 and area is sign-off's cell and macro area.

eco-4 is a second ECO round on eco-3p's layout, which stopped in the detailed
router's tenth attempt.

eco-5a and eco-5 are the second ECO round on eco-3p's layout with the changed
nets routed while every other wire is held: eco-5a with the global route's
guides (figures from the round's own extracted session, not taken to
sign-off), eco-5 with direct guides for the nets that the global route sent
round the overflow. eco-5's round is the flow's; hold is at ff_n40C_1v95 and
area is sign-off's cell and macro area.

eco-6a, eco-6 and eco-6r4 repair with the changed nets estimated from
placement and add later rounds of the same stage: eco-6a is a third round
that left 191 nets unrouted (figures from its own session, stopped in
sign-off), eco-6 the flow's three rounds, whose hold is shift mode's at
tt_025C_1v80, and eco-6r4 a fourth round, not part of the flow (figures from
its own session).

eco-7 is eco-6 with the first round's changed nets estimated from placement
too, an experiment in a build of its own; its hold is shift mode's at
tt_025C_1v80, and its change is not part of the flow.

cells-1a to cells-1c are three attempts at the cell count, measured at
synthesis only and not part of the flow: two demappers (29,939 cells, drain
4,614 cycles), ABC's speed script without its fanout buffers (42,077 cells)
and the demapper with scale products derived from earlier ones (41,975
cells in form c), against 45,041 cells from the same script for the flow's RTL.

eco-8 is eco-6 with the typical corner timed in all three ECO rounds; its
hold is the least at any corner in either mode (ff_n40C_1v95).

rtl-1a is the first clean run of the RTL of dff2df2 (registered grant queue
head, demappers of form c) with eco-8's rounds, which sign-off failed on
one open net in its parasitics check. rtl-1b is its second round with the
open nets and the nets over a capacitance limit routed again (3d08715),
whose third round stopped; rtl-1 takes that second round's layout into the
final stage (09aaf69). Their hold is the least at any corner and their area
sign-off's cell and macro area. rtl-2 is dff2df2 with the demapper
patch of runs/rtl-1/demap_next.patch (unused registers removed, products
registered at their own widths), run to the global route with 7 threads as
an experiment.

rtl-3a is the clean clone of 1ec83a9, whose second round stopped in the
extraction of its input route; rtl-3t ran the second and third rounds of
4bc0b30 on its first round's layout in a scratch folder, with its figures
after the third round's route; rtl-3 is the clean clone brought to c653c5d,
with sign-off's figures and area as for rtl-1 (runs/rtl-3.rst).

place-18 is rtl-3's flow with global placement keeping none of its buffers,
run to the global route as an experiment; its setup and hold are at the
global route with estimated parasitics, before repair, and its area is after
the clock tree. Its change is not part of the flow.

eco-9 and eco-9r5 are a fourth and a fifth ECO round on rtl-3's third-round
layout, with the rounds' own figures after their routes (runs/eco-9.rst);
the fourth is part of the flow since e94bf38, the fifth is not. eco-9s is
rtl-3's clean clone brought to e94bf38, with sign-off's figures as for
rtl-3. eco-10a and eco-10b split the nets across a macro on failing paths
with a buffer in the band, in the fourth round on rtl-3's layout and in a
fifth round on eco-9s's, with the rounds' own figures after their routes
(runs/eco-10.rst); the change is not part of the flow. rtl-4 is e94bf38 with runs/rtl-4/metric_gates.patch (the
demapper's metric flops under three gates), built in a clean clone from an
empty build and stopped in the second ECO round; its figures are the first
round's own after its route, and its area is after the clock tree
(runs/rtl-4.rst). place-19 is
rtl-3's netlist in the outline derived again for 45% starting utilization,
run to the global route as an experiment, with its figures as for place-18
(runs/place-19.rst); its outline is not part of the flow. place-20 is the
RTL of rtl-4 with repair after placement against 1.8 times met1's wire
capacitance, run to the global route as an experiment beside rtl-4 and
compared with rtl-4's global route (runs/place-20.rst); its change is not
part of the flow. place-22 and place-21 keep the frozen die and narrow its
core to 45% starting utilization, place-22 at the row ends only and place-21
with the channels at 40 um (runs/place-22/row_ends.patch,
runs/place-21/narrow_core.patch), with their figures at the global route as
for place-18. place-21a is place-21 built in a clean clone through sign-off
with the flow's four ECO rounds, and place-21b the same with the final stage
taking the third round's layout, with sign-off's figures as for rtl-3
(runs/place-21.rst); neither change is part of the flow.

place-17 is an experiment on place-16's floorplan (buffers of the timing-driven
placement passes not kept, cells on nets across a macro moved into the band),
stopped before the clock tree; its changes are not part of the flow.

handoff-1 built the hand-off views and the clock report from route-5's final
database (runs/handoff-1.rst). It changes no layout figure.
