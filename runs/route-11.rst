route-11: access to the SRAM met4 pins
======================================

route-10's detailed routing settled at about 1,000 faults, nearly all within
1.5 um of a macro's long edge. Each signal pin there is a met4 stub 1.06 um deep
and 0.38 um wide. The kit's met4 obstructions start 0.62 um in, 0.6 um beside
the stub, and join the macro's wide met4, and a met3 obstruction runs along the
edge 0.62 um in. The routed wires of route-10b show where the router took each
pin: points 0.42 to 0.53 um into the stub, left northwards or southwards past
the obstructions, and points at the edge itself, where half of the wire lies
outside the pin:

::

  violation type: Metal Spacing
      srcs: inst:u_ring.u_bank7.u_sram net:net23326
      bbox = (1452.8600, 355.0400) - (1452.9200, 355.1500) on Layer met4
  violation type: NS Metal
      srcs: net:net25979
      bbox = (321.0800, 1916.6200) - (321.2300, 1916.8100) on Layer met4

The pin access generates its points along the whole stub, at the met4 tracks,
the stub's centre (0.53 um) and the track just outside. A wire leaving 0.16 um
in clears the obstructions, and a via from met3 clears the met3 obstruction only
if its met3 pad ends 0.32 um in. Every test below ran detailed routing from
route-10b's global route (route-10's placement and tree) on 12 to 14 threads,
with the same guides, and counts the faults that the router's report places
within 1.5 um of a pin edge.

Cause and fix
-------------

Two changes to the run-time LEF (flow/sram_lef.py) remove the faults.

* The met4 pins on the long edges are cut to their outer 0.32 um. The router
  then takes each stub's centre line, 0.16 um in, and its wires lie wholly on
  the pin. The rest of the stub is still drawn and lies between obstructions.
* The met4 obstructions take a design-rule width of 3 um. With the cut pins
  alone, the router still left the stubs northwards or southwards, 0.31 um
  from the obstructions beside them. It spaced its wires as if each
  obstruction box were narrow (0.3 um), while its own check of the merged shape
  asked for the wide spacing of 0.4 um. With the rule width the wide spacing
  holds from the start, and the wires leave the stub outwards or by a via.

The pin access then reports no pin without a point (``#macroNoAp = 0``) and
1,545 valid planar points on the macros.

Tests
-----

=============================================  =========  ========  =========
Test (route-10b's global route)                last       faults    faults at
                                               iteration  in all    pin edges
=============================================  =========  ========  =========
kit LEF, as route-10                           4          1,277     1,044
met4 and met3 keep-outs over the edges'        4          1,519     1,379
outer 0.62 um, kit LEF
pins cut to 0.32 um                            4          1,243     1,096
pins cut, keep-outs                            4          3,138     2,977
pins cut, met4 obstructions at 3 um width      4          250       not read
pins cut, met4 obstructions at 3 um width      5          91        78
=============================================  =========  ========  =========

The first iterations follow the same course in every test (45,187 to 48,428
faults after iteration 0), since most of their faults lie in the band. Also
tried and not kept:

* extra met4 tracks 0.155 um inside each pin edge: the pin access gave 1,060
  more points, and the first iteration's count moved by 45;
* met4 obstructions over the inner part of each stub, added to the macro in the
  database: the pin access reported the same 2,810 points as before, so these
  obstructions did not reach its judgement of a point;
* M3M4_PR_R as the default via3, whose met3 pad is 0.32 um wide across the
  edge: the router kept M3M4_PR (its list of default vias was unchanged) and the
  first iteration's count was unchanged.

With the keep-outs the router reached the pins by vias through the met3
keep-out, so the pins' points did not allow a wire to leave outwards before the
obstructions' rule width was set.

Slew at the ECO stage
---------------------

Of route-10b's 739 slew misses at ss_100C_1v60, 440 were the clock pins of the
lane FIFOs' registers (u_lane_fifo*.g_pair*.g_entry*), driven at 0.79 to
0.92 ns by sdlclkp_2 gates with 20 registers each, and 22 more were those
gates' outputs. flow/cts.tcl now raises the lane and register clock gates to
sdlclkp_4, as it already did on core_clk. The worst of the rest was a net of
0.7 mm that the ECO stage's repair had split with a clkbuf_1:

::

  ANTENNA_396/DIODE                       0.75    2.76   -2.01 (VIOLATED)
  wire26997/X                             0.75    2.76   -2.01 (VIOLATED)

The pieces of a net that repair_design splits have no extracted parasitics, so
the resizer sizes the new buffer for no wire. The ECO stage's repair now leaves
out buf_1 and clkbuf_1 and works to 20% margins on slew and capacitance (5%
before).

Not checked here
----------------

The tests stopped after their iterations. DRC, LVS, antennas, timing and slew
of the changes are measured by the next full run (runs/route-12.rst).
