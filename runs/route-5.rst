route-5: first pass through detailed routing with the trunk
===========================================================

route-5 runs the flow of the commit that adds this record on place-8, with
the hand-placed trunk as the clock tree stage. It was run with 8 threads
under make, from the clock tree to sign-off.

Clock tree
----------

The trunk stage gave the same figures on the flow's place-8 as the separate
script did on its copy (runs/cts-trunk.rst): setup -0.056 ns and hold
+0.043 ns after repair, with estimated parasitics, and a design area of
3,571,963 um2.

Global route
------------

The first attempt kept the trunk's rule on its 18 nets. The router dropped
it from two of them in the first 14 minutes, each time after a full round of
rip-up::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: reg_clk_root_buffer
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tap_u_bank8_capture

and a round took about nine minutes, so the attempt was stopped. The stage
now takes every spacing rule off before it routes (design review row D6).
The route then ended with::

   met1            296660        249740           84.18%             8 /  2 / 34026
   met2            286908        262560           91.51%             2 /  7 / 25694
   met3            211889        147250           69.49%             9 /  2 / 7961
   met4            132391         83580           63.13%             2 /  7 / 5633
   [INFO GRT-0018] Total wirelength: 7215116 um

73,314 of overflow against 75,969 for route-3 with the stock tree. Repair on
the global-route parasitics found 1,097 slew and 22 capacitance violations
and inserted 823 buffers. Setup repair took the worst slack from -1.818 ns to
-0.644 ns. Hold repair started from -2.026 ns (a scan input of the register
port) at 912 endpoints. Both slacks rest on the detours of the overflowing
route.

Both slacks rested on the detours of the overflowing route, and hold repair
had run for 20 minutes without ending its first iteration when it was
stopped. The stage now skips repair and antenna repair while the route
overflows, and the second run of the stage ended in 23 minutes with the same
overflow, setup -3.350 ns and hold -2.026 ns on global-route parasitics.

Detailed route, GDS and sign-off
--------------------------------

Detailed routing stopped at once on its layer options::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

and now takes its layers from set_routing_layers. Bounded to one iteration
after the first, it ran for 40 minutes on 14 threads and ended with 260,954
markers and 5.11 m of wire. The GDS writer stopped on its temporary name
(klayout takes the format from the name), and the final netlist was refused
by sign-off's reader, since the trunk's buffers and their output nets share
names::

   ERROR: Cannot add cell `\core_clk_east_spine' because a signal with the same name was already created

The final stage now renames such nets (311). `make signoff` then ran
`signoff run` to its end (SIGNOFF FAIL, because the pending rows of checks
that could not run before still stood). With those rows removed, a second
run on the same layout gave SIGNOFF OPEN, with 20 checks passed and rtl,
structure, routing, antenna, drc, lvs, slack, clocks, electrical and record
open (runs/route-5-signoff.txt).

==========================  ===================================================
Figure                      route-5
==========================  ===================================================
Setup WNS, func             -4.774 ns (ss_100C_1v60), +2.911 (tt), +4.177 (ff)
Setup WNS, shift            -3.057 ns (ss, recovery of rst_core_n), +2.973 (tt),
                            +4.177 (ff)
Hold WNS, func              -3.032 ns (ss), -1.909 (tt), -1.159 (ff)
Hold WNS, shift             -4.757 ns (ss), -2.723 (tt), -1.717 (ff)
Router markers (sign-off)   36,363
DRC violations (kit deck)   78,240
LVS                         1,083 shorts, 79,180 wires on the SRAMs' inner met1
Antenna                     758 nets
Slew / capacitance (ss)     4,884 / 127 pins over
Power (workload)            112.07 mW, 91.60 mW of it in the macros (5 mW added to each)
Static IR drop              0.52% (8.3 mV), fed at the met5 block pins
Design area                 3,571,963 um2 (cells 707,676 um2 with fillers and
                            taps counted by sign-off)
==========================  ===================================================

The figures describe a layout that does not route, so only the passing
checks say something about the design: the bench on both netlists, the
equivalence of the final and synthesized netlists, crossings, placement,
macros, grid, power and IR drop. The hold misses come from the scan inputs
of the register port and from reg_clk's tree, whose port registers spread by
3.25 ns, and the setup misses from the packer's part registers, whose inputs
reach 8.0 ns of slew through detoured nets. Power and IR drop rest on the
SRAM's typical-only model and are estimates.

Own checks
----------

`make signoff` then ran the project's checks on the same layout. The clock
report read sign-off's extracted parasitics for both modes at the three
corners. Its worst figures, all at ss_100C_1v60 in func (shift gives the same
tree figures):

===========================  ==============================  ========  ============
Figure                       Measured                        Limit     Verdict
===========================  ==============================  ========  ============
core_clk insertion delay     6.997 ns                        3.0 ns    fail
core_clk skew                3.141 ns                        0.6 ns    fail
lane_clk0 to 3 skew          0.361, 0.785, 0.544, 0.460 ns   0.5 ns    1 and 2 fail
reg_clk insertion, skew      7.460, 4.020 ns                 none      n/a
Clock-path slew, core_clk    2.587 ns                        0.75 ns   fail
Clock-path slew, reg_clk     3.269 ns                        0.75 ns   fail
Gray bus delay, worst        1.088 ns (lane 2 read)          5.0 ns    pass
Gray bus spread, worst       0.793 ns (lane 0 read)          1.5 ns    pass
Capture after clk1, worst    -0.002 ns (ahead)               0.0 ns    pass
===========================  ==============================  ========  ============

The scan shift simulation flushed a pattern through all twelve chains of the
final netlist (234 to 1,368 flops each) and passed. The floorplan check and
the four-state reset check passed. The latency test passed at two and four
demappers and failed its listed case at six (13 cycles).
