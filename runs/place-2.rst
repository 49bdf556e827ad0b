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
with congestion (GRT-0115). Nearly all of it lay over the macro rows, whose
tiles have no capacity, since the SRAM's LEF obstructs met1 and met2 whole and
carries 61 obstructions on met3 and 143 on met4. That route still used the
router's default layers, met5 included, so its totals are not quoted here.
The capture registers were then fixed beside their pins (placement.rst, run
place-3).

Also measured on this RTL: DEMAPPERS = 2 gives 42,831 cells and DEMAPPERS = 6
gives 84,401 in the same synthesis.
