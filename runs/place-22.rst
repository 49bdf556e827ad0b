place-22: the core narrowed inside the frozen die at the row ends only
======================================================================

rtl-3 starts placement at 42.1% (514,989 um2 of cells over 1,222,317 um2
free of macros), and the floorplan check fails on utilization. place-19
derived the outline again for 45% and cut the band by 16.32 um, which failed
band density and overflowed the global route by 67,728. This run keeps the
die at the frozen 2,437.08 x 1,740.80 um and the band at its full 331.08 um,
and reaches 45% by narrowing the core inside the die. It takes the whole cut
from the row ends, so that the channels keep their 46 um.

Change tried
------------

45% of 1,144,420 um2 free needs the core 46.0 um narrower at its full
height: 2,350.60 um wide, from x 20.24 to 2,370.84 um, which leaves a routing
margin of 66.24 um east of the core. The register port's 80 pins sit at
0.69 um under the west row end (flow/pins.tcl), so the west row end keeps
55.20 um for them (64.86 um before). The east row end takes the rest and
goes from 64.86 to 28.70 um.

It ran under make with 4 threads, from the floorplan to the global route, in
a worktree build of its own with the synthesized netlist of rtl-3 (6f7f8f4),
beside place-21. Only `flow/floorplan.tcl`'s core, margin and row end differ
from rtl-3's flow (runs/place-22/row_ends.patch, the `git diff` against this
flow).

Result
------

Cells by region at detailed placement, from a query on the placed database
(each cell counted by its centre; row ends and channels over both macro
rows):

==================  ===================  ===================
Region              rtl-3                place-22
==================  ===================  ===================
west row ends       26,469 um2, 29.9%    43,195 um2, 57.3%
east row ends       38,034 um2, 42.8%    22,608 um2, 57.7%
channels            58,048 um2, 23.1%    66,753 um2, 26.6%
band                475,625 um2, 59.9%   471,866 um2, 60.6%
==================  ===================  ===================

=======================================  ===================  ===================
Figure                                   rtl-3 (kept)         place-22 (not kept)
=======================================  ===================  ===================
starting utilization                     42.1%                45.0%
band density in the floorplan check      59.1%                60.6%
buffers inserted by repair               292 in 77 nets       522 in 340 nets
worst band line at detailed placement    84.0% (x 545 um)     93.6% (x 1,845 um)
band lines at 80% or more                11                   17
nets in two channels of one row          498                  519
design area after the clock tree         3.495 mm2            3.500 mm2
global route capacity                    930,558              945,837
global overflow                          49,022               49,938
global route wire                        6.262 m              6.324 m
setup / hold at the global route         -2.072 / -0.339 ns   -4.952 / -2.883 ns
=======================================  ===================  ===================

The floorplan check on place-22's placement passes utilization (45.0%), the
aspect (1.400:1) and the register port pins (which end at x 75.21 um, with
the west row end at 75.44 um), and fails one item that passes on rtl-3:

- band density 60.6% (471,866 um2 of cells in 778,237 um2) against 60%.

The east row ends lose 36 um, and the output stage that the plan places
there spills into the band and the channels: the east row ends hold 15,426
um2 fewer cells, and the worst band line, at x 1,845 um, reaches 93.6% of
its capacity at detailed placement. The global router's capacity rises by 1.6%,
since the margin east of the core keeps its tracks, and its overflow is
within 2% of rtl-3's. Setup at the global route is worse, but that is
before repair, which the flow skips on an overflowing route: the worst path
runs from lane FIFO 3's read pointer into the deskew sample registers
through a buf_12 whose detoured net carries 0.929 pF, and an or4_1 after it
takes 4.738 ns.

The change is not kept, since band density fails. place-21 takes part of
the cut from the channels instead.
