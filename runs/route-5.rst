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
