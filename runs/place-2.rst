place-2: placement with the split walker
========================================

Synthesis gave 62,002 cells (0.497 mm2 of standard cells). Placement met setup
and hold at placement on every clock in both modes.

::

   clock core_clk  setup slow endpoints  19605  wns    1.531 ns  tns      0.000 ns
   clock core_clk  hold  fast endpoints  17363  wns    0.080 ns  tns      0.000 ns
   clock reg_clk   setup slow endpoints   4261  wns    2.651 ns  tns      0.000 ns
   clock reg_clk   hold  fast endpoints   4102  wns    0.014 ns  tns      0.000 ns
   clock lane_clk3 setup slow endpoints    709  wns    3.296 ns  tns      0.000 ns

In shift mode core_clk has +2.500 ns of setup slack and +0.168 ns of hold
slack. The worst path is now the packer's fill-level loop into the beat ring
(10.43 ns of logic).

A global route of a scratch copy, run for the congestion picture, finished
with congestion:

::

   [WARNING GRT-0115] Global routing finished with congestion.

Of the 26,663 units of overflow in the report, 25,233 lie over the macro rows,
1,296 in the channels and 27 in the band. The tiles over the macros have no
capacity, since the SRAM's LEF obstructs met1 to met3 whole and carries 143
obstructions on met4, and routing stops at met4. Nets are therefore being
routed across the macros instead of round them. Port 0's pins (clk0, csb0,
web0, addr0) face the outline, so their nets must run up a channel and along
the 20 um margin. Finding which nets cross and keeping them in the channels
and margins is the next step before detailed routing.

Also measured on this RTL: DEMAPPERS = 2 gives 42,831 cells and DEMAPPERS = 6
gives 84,401 in the same synthesis.
