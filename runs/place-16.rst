place-16: units laid along the band in data-flow order
=======================================================

place-16 places the RTL that selects read data in three read columns and
merges it by OR along the band, with the packer that steers whole samples
through one rotator and synthesis without FSM recoding (44,956 cells, 0.482
mm2 of cells, against 47,934 and 0.501 mm2 on route-5). It is the placement
of route-6. Figures are from the stage logs under make with 8 threads.

Unit slabs
----------

Each unit's cells are found from its register names, and every other cell
takes the most common unit of the cells on its signal nets (nets of more than
24 pins left out), which labelled 44,632 of 44,636 cells in five rounds. Each
unit then gets a slab of the band, with the open channel ends and the row
ends in its x range, sized for its cells at 60%. The west units are laid from
the west edge and the east units from the east edge::

   fence regs     x    20.2 to    78.2,   2509 cells,    58480 um2 of cells in    98442 um2 (59.4%)
   fence lanes    x    78.2 to   282.2,   2330 cells,    46717 um2 of cells in    78470 um2 (59.5%)
   fence write    x   282.2 to   342.2,   1220 cells,    11617 um2 of cells in    19865 um2 (58.5%)
   fence tables   x   342.2 to   776.2,   4507 cells,    82871 um2 of cells in   138643 um2 (59.8%)
   fence walker   x   776.2 to   892.2,   1964 cells,    22652 um2 of cells in    38405 um2 (59.0%)
   fence east     x  1102.8 to  2416.8,  31646 cells,   307290 um2 of cells in   512384 um2 (60.0%)

The demappers, packer and grant queue stand east of x = 1,102.8 um. With the
RTL of route-5 the east slab had to start at x = 1,004.8 um.

Three ways to hold the units in their slabs were tried.

=====================================  ==========================================  ===========
Method                                 Result                                      WNS at GP
=====================================  ==========================================  ===========
placer regions (EXCLUSIVE fences)      GPL-0305, the placer diverged               none
seeds spread over each slab            the first timing-driven pass buffered a     not run to
                                       random placement (67,435 buffers)           the end
seeds heaped at each slab's middle     placed, long wires inside each unit         -4.309 ns
initial placement scaled into slabs    placed                                      +0.693 ns
=====================================  ==========================================  ===========

The placer's regions fail because it takes the whole core's fixed area
(124,349 um2) from each region's area, which gave the smallest fence a
utilization of -233% before it diverged::

   [INFO GPL-0017] Fixed instances area:       124349.261 um^2
   [INFO GPL-0019] Utilization:                  -233.358 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The flow keeps the last method: the wire-length-driven initial placement,
each unit's cells scaled into its slab, then Nesterov placement from there.
It steers rather than fences. After placement the share of each unit's cells
inside its slab is 78% for the east units, 61% for the table sets and 5% to
28% for the small west units, which their neighbours push aside. The slab
densities are 50.3% (east) to 67.6% (write side), and the band holds 58.2%
(floorplan check).

Nets across the band
--------------------

The free horizontal tracks of each vertical line come from the global router
run on the floorplan with no signal nets (flow/band_capacity.tcl): 1,042 to
1,099 in a macro column, and 4,719 to 5,010 in a channel or row end.

==================================  =====================  =====================
Figure at detailed placement        route-5 (place-8)      place-16
==================================  =====================  =====================
worst line                          108.8% (x 2,120 um)    95.5% (x 1,945 um)
lines at 80% or more (25 um step)   31                     17
nets in two channels of one row     799                    604
setup / hold (estimated)            +0.760 / +0.011 ns     +0.743 / +0.007 ns
==================================  =====================  =====================

The worst lines lie between x = 1,800 and 2,250 um, over the packer and the
demappers. The plan's goal of 80% at detailed placement is not met.
