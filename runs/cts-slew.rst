cts-slew: clock pin slew at the typical corner
==============================================

Sign-off's clocks check holds every clock pin, macro clock pins included, to
150 ps at tt_025C_1v80. route-10b missed it at 4,170 of 9,638 pins, the worst
at 558 ps:

::

  slew/func/tt_025C_1v80  fail  558.39 ps (at most 150),
      u_lane_fifo0.g_pair[1].g_entry[1].entry[1]$_DFFE_PP_/CLK; 4170 of 9638 pins over

On route-10b's final layout with sign-off's typical parasitics, the pins over
150 ps sat below four kinds of driver: the register leaves (clkbuf_8 with 24
registers, 1,031 pins, worst 256 ps), the ribs (clkbuf_16 with up to 42 gate and
capture pins, 1,726 pins, worst 475 ps), the core_clk gates (sdlclkp_4 with up
to 25 registers, 1,193 pins, worst 377 ps) and the lane FIFO gates (sdlclkp_2
with 20 registers, 541 pins, worst 558 ps).

Variants
--------

Each variant is a copy of flow/cts.tcl, stopped after the balance passes and
detailed placement, on route-10's placement (3_4_detail_place.odb of the clean
clone of c512b3c). Slew is read at tt_025C_1v80 with placement parasitics, and
the latest core_clk register is the balance pass's figure at the slow corner.
Every variant has the lane gates at sdlclkp_4, which the flow took (route-11).

======  ================================================  =========  =======  ========
Run     Tree                                              Pins over  Worst    core_clk
                                                          150 ps     (ns)     latest
                                                                              (ns)
======  ================================================  =========  =======  ========
a       flow/cts.tcl with the lane gates at sdlclkp_4     4,275      0.434    3.884
        (9,927 pins)
b       leaves of 10 registers, a clkbuf_8 per 6 gates    2,151      0.341    4.260
        on a rib, gates cloned to at most 8 registers
        in order of x
c       as b, every gate moved to its registers' centre   1,845      0.291    4.118
        (in b, gates sat up to 470 um from their
        registers, where global placement had left them)
d       as c, gates split into groups of at most 8        918        0.291    4.037
        registers within 60 um (2,552 clones)
e       leaves of 8, a clkbuf_8 per 4 gates, groups of    509        0.291    4.243
        at most 12 within 80 um (1,997 clones)
f       as e, feeders per 4 gates within 60 um, and each  38         0.345    4.754
        bank's capture registers in leaves of 8 with a
        clkbuf_8 ahead of clk1's delay cell
======  ================================================  =========  =======  ========

Run f meets the limit at the tree stage but for 38 pins: the clk1 pins behind
their clkbuf_1 delay cells (0.345 ns), the clk0 branches and some padding
stages. Its latest core_clk register arrives 0.87 ns later than in run a,
since the capture leaves add a level that the balance passes then pad into
every other branch, and it adds 1,997 gate clones, 659 gate feeders and the
capture leaves to a netlist that is already over the specification's 38,000
cells. The flow keeps run a's
tree, because the insertion delay is already over its 3.0 ns limit
(runs/route-10b.rst), and the slew limit stays open in signoff/pending.

Not checked
-----------

No variant was routed. The figures rest on placement parasitics, and the clock
gate clones were not run through sign-off's equivalence or the benches.
