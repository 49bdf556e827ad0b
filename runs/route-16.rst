route-16: the tree stage's hold-back bounded, port registers spared
====================================================================

route-16 lays out the content of 9afe52c. Against route-15, the tree stage
gives a tap whose registers start paths with under 2.0 ns of setup slack no
fewer balance stages than bring its latest register within 0.45 ns of its
clock's latest, and never holds back a tap that has a register on a path from
an input port or to an output port. Every stage ran in a build folder that
started empty: ``make THREADS=12 place``, ``make THREADS=12 cts`` and then
``make THREADS=12 signoff``. Stage times: synthesis 104 s, clock tree 219 s,
global route 351 s, detailed route 3,836 s, ECO 592 s, final 64 s.

Tree stage
----------

The stage found 730 registers on port paths, on 50 taps. The balance held
back 4 to 10 taps a pass (route-15: 24 to 29). The earliest core_clk tap,
u_read_side.g_demap[3].u_demap.g_result_gate[0], ends 0.425 ns before the
latest register, at the stage's estimate. Setup read -0.228 ns before the
repairs and +0.197 ns after them, with 49 hold buffers (route-15: 136).

Routing and ECO
---------------

The global route has no overflow (15.28% of resources in use) and read
-0.245 ns of setup after its antenna round. The routing stage ended at 43
faults after its antenna round. The ECO stage read the extracted layout at -0.043 ns of setup,
repaired it to +0.314 ns on the placement estimates of the nets that it
changed, and its route ended at 21 faults; its own extraction after the route
read -0.085 ns of setup and +0.018 ns of hold.

Sign-off
--------

``signoff run signoff/raritan_dmr.toml --record -j 12`` gave SIGNOFF FAIL: 22
checks passed, slack failed (no pending row), and routing, antenna, drc, lvs,
clocks and electrical stayed open.

=======================================  ===============================  ===============================
Figure                                   route-15                         route-16
=======================================  ===============================  ===============================
setup, func, ss                          +0.246 ns                        -0.085 ns, 1 of 22,811 endpoints
hold, ff                                 +0.016 ns                        +0.018 ns
port registers over 0.5 ns from mean     2 of 562, worst 0.732 ns         none; worst 0.226 ns
clock pin slew at tt                     380.35 ps                        372.62 ps, 4,540 of 9,663 pins
slew misses at ss                        216, worst 1.691 ns              229, worst 1.376 ns
antennas                                 56 nets                          43 nets
met4 spacing (router, kit deck)          18, 18                           17, 17
shorts                                   3                                4
=======================================  ===============================  ===============================

The worst setup path runs from u_read_side.g_demap[1].u_demap.result_valid
to u_read_side.u_packer.g_beat[0].g_group[6].stored[0]. The fourth short
joins the din0[22] net of bank 8 to its unconnected dout0[8] pin.

The clock report and ``make sram-pin-slew``, run by hand with the same
scripts on the saved final database and sign-off's parasitics (the make
targets would have rebuilt the layout from a later commit):

====================================  ==========  ==========  ==========  ======
Figure                                route-14    route-15    route-16    Limit
====================================  ==========  ==========  ==========  ======
core_clk latest register, ss          3.997 ns    3.933 ns    3.910 ns    3.0 ns
core_clk skew, ss                     0.930 ns    1.289 ns    0.882 ns    0.6 ns
core_clk skew, tt                     0.495 ns    0.710 ns    0.475 ns    0.6 ns
core_clk clock-path slew, ss          0.727 ns    0.961 ns    0.907 ns    0.75 ns
SRAM addr0 slew, ss                   0.854 ns    1.191 ns    1.376 ns    0.04 ns
====================================  ==========  ==========  ==========  ======

Causes traced
-------------

Both remaining rises were read on the final netlist with sign-off's ss
parasitics:

- Clock-path slew. The fifteen worst clock pins are clock gates of the
  exclusion table (u_tables.g_exclude[*]), at 0.887 to 0.907 ns, all on
  core_clk_rib_6_south_net. That rib's clkbuf_16 drives 47 loads with 0.28 pF
  of wire; 30 of them are the table's gates, 360 to 600 um south of the rib
  buffer. The tree stage hangs every gate on its nearest rib by x alone.
- SRAM addr0 slew. net26216 runs from wire26217, a buf_12 in the band, to
  u_ring.u_bank5.u_sram/addr0[2] and to place24037, with 22 antenna diodes
  on it. It carries 0.33 pF of routed wire: 0.547 ns leaves the driver and
  1.376 ns reaches the SRAM pin. The ECO stage's repair_design judges a net on
  its Steiner tree and left this net whole, in the detailed route's database
  and after it. The other addr0 pins stay at or below 0.853 ns.

The ECO stage with a repeater every 600 um of estimated wire, run alone on
route-16's detailed route, put in 863 buffers on 1,125 nets (235 on 626
without), and its own extraction read +0.067 ns of setup, +0.017 ns of hold
and at most 0.795 ns on the addr0 pins. Both mends are in route-17.

Not run
-------

The hand-off views, the scan-shift check and the latency, reset and
reset-domain checks were not run on route-16.
