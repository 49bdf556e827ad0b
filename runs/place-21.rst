place-21: the core narrowed inside the frozen die, channels at 40 um
====================================================================

rtl-3 starts placement at 42.1% (514,989 um2 of cells over 1,222,317 um2
free of macros), and the floorplan check fails on utilization. place-19
derived the outline again for 45% and cut the band by 16.32 um, which failed
band density and overflowed the global route by 67,728. place-22 kept the
band and took the whole cut from the row ends, which failed band density at
60.6%. This run keeps the die at the frozen 2,437.08 x 1,740.80 um and the
band at its full 331.08 um, and takes the cut from the channels first.

Change tried
------------

45% of 1,144,420 um2 free needs the core 46.0 um narrower at its full
height: 2,350.60 um wide, from x 20.24 to 2,370.84 um, which leaves a routing
margin of 66.24 um east of the core. The cut is taken where the placement of
rtl-3 is least dense:

- The four channels of each row go from 46.00 to 40.02 um (87 sites), the
  plan's minimum, which keeps room for taps in their rows. rtl-3's channels hold their
  cells at 23.1%. Each row segment in a channel is 35.42 or 35.88 um between
  the macros' halos, and the tapper puts a tap in every one of the 2,012
  segments (2,004 with one, 8 with two), as it did at 46 um.
- The west row end goes from 64.86 to 55.20 um, which still holds the
  register port's 80 pins at 0.69 um (flow/pins.tcl).
- The east row end takes the rest and goes from 64.86 to 52.62 um.

Only `flow/floorplan.tcl` changes, as runs/place-21/narrow_core.patch (the
`git diff` against this flow) gives it. It ran first under make with 4
threads, from the floorplan to the global route, in a worktree build of its
own beside place-22. A clean clone of the flow with the patch then ran `make
signoff` from an empty build with an empty HOME and 8 threads; its placement
and global route repeat the worktree's figure for figure.

Placement and global route
--------------------------

Cells by region at detailed placement, from a query on the placed database
(each cell counted by its centre; row ends and channels over both macro
rows):

==================  ===================  ===================
Region              rtl-3                place-21
==================  ===================  ===================
west row ends       26,469 um2, 29.9%    42,915 um2, 56.9%
east row ends       38,034 um2, 42.8%    41,494 um2, 57.7%
channels            58,048 um2, 23.1%    57,289 um2, 26.2%
band                475,625 um2, 59.9%   465,893 um2, 59.9%
==================  ===================  ===================

=======================================  ===================  ===================
Figure                                   rtl-3                place-21
=======================================  ===================  ===================
starting utilization                     42.1%                45.0%
band density in the floorplan check      59.1%                59.9%
buffers inserted by repair               292 in 77 nets       549 in 361 nets
worst band line at detailed placement    84.0% (x 545 um)     85.9% (x 1,845 um)
band lines at 80% or more                11                   14
nets in two channels of one row          498                  530
design area after the clock tree         3.495 mm2            3.503 mm2
global route capacity                    930,558              944,251
global overflow                          49,022               55,187
global route wire                        6.262 m              6.378 m
setup / hold at the global route         -2.072 / -0.339 ns   -1.333 / -1.035 ns
=======================================  ===================  ===================

The floorplan check on place-21's placement passes every item, among them
utilization (45.0%), the aspect (1.400:1), the eight channels (40.02 um, each
read or write), band density (59.9%, 465,893 um2 of cells in 778,237 um2)
and the register port pins (which end at x 75.21 um, with the west row end
at 75.44 um).

The global router's capacity rises by 1.5%, since the margin east of the
core keeps its tracks, but its overflow rises by 12.6%. The west row ends
lose 15% of their width and take 62% more cells: they fill from 29.9% to
56.9%, since the placer's target density rises with the smaller free area and
the register file and lane units start there.

Route, ECO rounds and sign-off
------------------------------

The clone ran the detailed route and the four ECO rounds of the flow
(ECO_ROUNDS = 4). Each round's figures are the flow's own, at the end of the
round:

=================  ==============================  ==============================
Stage              rtl-3 and eco-9s                place-21
=================  ==============================  ==============================
detailed route     174,383 markers                 190,459 markers
ECO round 1        -0.552 / -0.143 ns, 191,990     -3.437 / -1.820 ns, 230,652
ECO round 2        -1.204 / -0.099 ns, 6,583       -0.409 / -1.562 ns, 12,354
ECO round 3        -0.406 / +0.033 ns, 1,707       -0.382 / +0.032 ns, 3,514
ECO round 4        -0.354 / +0.033 ns, 1,027       -2.121 / +0.028 ns, 6,590
=================  ==============================  ==============================

Each entry is setup / hold and the router's markers after the round's route.

The fourth round routed 307 nets again round the held wires and lost setup
on 55 endpoints. A second clone, the same with the final stage taking the
third round's layout (ECO_ROUNDS = 3), then ran `make signoff` with an empty
HOME and 7 threads from a copy of the first clone's stages up to the third
round. In both clones the own checks passed (the floorplan check gave
"floorplan check passed", and scan shift through all twelve chains, latency
and the four-state reset check passed), and the clock report failed on its
figures. Sign-off gave SIGNOFF OPEN with 21 checks passed in both, with
routing, antenna, DRC, LVS, slack, clocks and electrical open
(runs/place-21b-signoff.txt for the second):

========================================  ==================  ==================  ==================
Figure at ss_100C_1v60 unless named       eco-9s (kept)       place-21, round 4   place-21, round 3
========================================  ==================  ==================  ==================
setup, func                               -0.354 ns (6)       -2.121 ns (55)      -0.382 ns (6)
setup, shift                              +0.216 ns           +0.655 ns           +0.659 ns
hold, worst (ff_n40C_1v95)                +0.033 ns           +0.028 ns           +0.032 ns
core_clk insertion / skew                 6.805 / 2.002 ns    6.286 / 1.965 ns    6.290 / 1.975 ns
core_clk port-register skew               1.091 ns (1)        0.564 ns (3)        0.562 ns (3)
clock-path slew core_clk / reg_clk        1.778 / 0.565 ns    1.708 / 3.804 ns    1.709 / 3.766 ns
clock-path slew lane_clk0                 0.762 ns            2.055 ns            2.055 ns
router faults                             37,831              37,060              37,033
DRC                                       53,521              62,039              62,850
LVS shorts / wires on the SRAMs' met1     1,141 / 52,833      1,228 / 65,475      1,232 / 66,310
antenna nets                              20                  28                  32
slew / capacitance misses                 3,660 / 2           3,364 / 6           3,360 / 8
static IR drop (estimate)                 0.34%               0.43%               0.43%
starting utilization                      42.1%               45.0%               45.0%
========================================  ==================  ==================  ==================

Diagnosis
---------

The cut moves the crowding to the west row ends, where the register file
and the lane trees stand. reg_clk's clock-path slew, which met its limit on
eco-9s (0.565 ns), reaches 3.766 ns: its root buffer
clkbuf_0_reg_clk_registers drives 1,074 fF against 1,017. lane_clk0's tree
reaches 2.055 ns against 0.762 ns. DRC rises by 17%, the LVS shorts by 8%
and the wires on the SRAMs' met1 by 26%, with the overflow. The worst setup
path differs from eco-9s's: it runs from the grant queue's head register to
the walker's pilot register, in rounds 3 and 4 alike.

The change is not kept. It passes the floorplan check and improves the core
tree, the port-register skew and setup in shift, but it breaks reg_clk's
slew limit, which eco-9s meets, and adds to every routing-bound class. This
is the third attempt at utilization, after place-19 and place-22: every
outline at 45% that keeps the plan's channels and band takes its area from
logic that the band cannot take back, and the frozen outline stays at 42.1%.
