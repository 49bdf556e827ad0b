place-19: the outline derived again for 45% at the present cell area
=====================================================================

The outline was derived from the first full synthesis with scan, whose
549,702 um2 of cells filled 45% of the core that the macros leave free. The
RTL changes of dff2df2 and 6f7f8f4 took cells out, so rtl-3 starts placement
at 42.1% (514,989 um2 of cells over 1,222,317 um2), and the floorplan check
fails on utilization. The check's own rule is that beyond two points the
outline is derived again. This run derives it again and measures what that
costs the band.

Change tried
------------

The same 514,989 um2 at 45% need 1,144,420 um2 free of the 2,845,388 um2 of
macros, so the core is 3,989,808 um2. With the routing margins of 20.24 um
and 21.76 um outside the core and the die at 1.4:1, the core is 1,680.96 um
high (618 rows) and 2,373.60 um wide (5,160 sites): a die of 2,414.08 x
1,724.48 um against 2,437.08 x 1,740.80 um. The macros keep their size, so the
band loses the whole 16.32 um of height (331.08 to 314.76 um) and each row
end 11.5 um of width.

It ran under make with 4 threads, from the floorplan to the global route, in
a worktree build of its own with the synthesized netlist of rtl-3 (6f7f8f4),
beside the runs eco-9 and rtl-4. Only `flow/floorplan.tcl`'s core size
differs from rtl-3's flow.

Result
------

=======================================  ===================  ===================
Figure                                   rtl-3 (kept)         place-19 (not kept)
=======================================  ===================  ===================
starting utilization                     42.1%                45.0%
die                                      2,437.08 x           2,414.08 x
                                         1,740.80 um          1,724.48 um
band height                              331.08 um            314.76 um
band density after global placement      59.0%                60.1%
buffers inserted by repair               292 in 77 nets       571 in 376 nets
worst band line at detailed placement    84.0% (x 545 um)     97.3% (x 1,920 um)
band lines at 80% or more                11                   21
nets in two channels of one row          498                  573
design area after the clock tree         3.495 mm2            3.505 mm2
global route capacity                    930,558              853,264
global overflow                          49,022               67,728
global route wire                        6.262 m              6.398 m
setup / hold at the global route         -2.072 / -0.339 ns   -3.366 / -1.560 ns
=======================================  ===================  ===================

The floorplan check on place-19's placement passes utilization (45.0%) and
the aspect (1.400:1), but fails two items that pass on rtl-3:

- band density 60.2% (449,432 um2 of cells in 747,114 um2) against 60%;
- the register port pins end at x 74.29 um, past the west row end, which
  now ends at x 73.60 um.

The router has 8.3% fewer resources and overflows by 38% more. The band
carries the same traffic in 5% less height, and the lines that were below
80% move above it.

The outline is not derived again: the frozen outline stays, and
utilization stays a listed miss at 42.1%. This is the first attempt at
utilization; the band's routing capacity limits it, as it limits routing.
