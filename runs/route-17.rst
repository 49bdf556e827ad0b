route-17: far clock gates on a second rib, repeaters on long nets
=================================================================

route-17 lays out the content of 54ea923. It keeps route-16's placement and
changes two stages against the causes traced on route-16 (runs/route-16.rst):

- Tree stage: the clock gates of a rib that lie more than 300 um from its
  buffer hang on a second clkbuf_16 beside the rib buffer, driven from the
  same point of the spine, so that they stay five cells from the pin and the
  rib no longer carries their wire. Five ribs have such gates: 29 gates of
  the exclusion table on rib 6, 16 on rib 14, and 3, 3 and 1 on three others.
  A clkbuf_16 among the gates, below the rib, was tried first at the tree
  stage alone on route-16's placement: the latest core_clk register moved
  from 3.988 to 4.199 ns, and it was not kept.
- ECO stage: repair_design puts a repeater at least every 600 um of
  estimated wire.

The tree stage's hold-back is route-16's: a held-back tap ends no more than
0.45 ns before its clock's latest register, and the 50 taps with registers on
port paths are never held back.

Every stage from the clock tree on ran in the build folder of route-16, with
``make THREADS=10 final`` and then ``make THREADS=14 signoff``. Stage times:
clock tree 252 s, global route 596 s, detailed route 3,173 s, ECO 626 s,
final 57 s.

Tree stage and routing
----------------------

The balance held back 5 to 13 taps a pass. The earliest core_clk tap,
u_read_side.g_demap[3].u_demap.g_result_gate[0], ends 0.425 ns before the
latest register, at 4.003 ns, at the stage's estimate. Setup read -0.243 ns
before the repairs and +0.182 ns after, with 46 hold buffers.

The global route has no overflow (15.36% of resources in use) and read
-0.155 ns of setup after its antenna round. The routing stage ended at 35
faults. The ECO stage read the extracted layout at -0.158 ns of setup and
-0.023 ns of hold, put in 10 diodes, 57 input and 262 output port buffers and
863 repair_design buffers on 1,145 nets (142 cells resized, 7 stacked
repeaters taken out) and 33 hold buffers, and read +0.323 ns of setup after its repairs. It added 1,222 cells and routed
2,669 nets again, and its route ended at 18 faults. Its own extraction then
read -0.099 ns of setup and +0.043 ns of hold.

Sign-off
--------

``make THREADS=14 signoff`` ran ``signoff run signoff/raritan_dmr.toml
--record -j 14`` and the own checks. Sign-off gave SIGNOFF FAIL: 22 checks
passed, slack failed with no pending row, and routing, antenna, drc, lvs,
clocks and electrical stayed open. A pending row for setup was then added and
``signoff run signoff/raritan_dmr.toml --record -j 12`` run again on the same
layout:

::

  OPEN  slack        44 of 45 items passed
  SIGNOFF OPEN raritan_dmr (not signed off): 22 passed; open: routing, antenna,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
  faults, record

Worst slack per mode and corner, extracted, with OCV:

=====  ============  ==========  ==========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  ==========
func   ss_100C_1v60  -0.099      +0.231
func   tt_025C_1v80  +3.306      +0.098
func   ff_n40C_1v95  +4.269      +0.049
shift  ss_100C_1v60  +1.369      +0.360
shift  tt_025C_1v80  +3.948      +0.122
shift  ff_n40C_1v95  +4.342      +0.053
=====  ============  ==========  ==========

The one setup miss runs from u_read_side.g_demap[1].u_demap.result_valid to
u_read_side.u_packer.g_beat[0].g_group[6].stored[0], as on route-16. It is
within route-13's -0.107 ns but not met.

====================================  ==============  ==============  ==============  =======
Figure                                route-14        route-16        route-17        Limit
====================================  ==============  ==============  ==============  =======
setup, func, ss                       -0.330 ns       -0.085 ns       -0.099 ns       0
hold, ff                              +0.033 ns       +0.018 ns       +0.049 ns       0
core_clk skew, ss (clock report)      0.930 ns        0.882 ns        0.836 ns        0.6 ns
core_clk skew, tt (clock report)      0.495 ns        0.475 ns        0.449 ns        0.6 ns
core_clk latest register, ss          3.997 ns        3.910 ns        3.908 ns        3.0 ns
core_clk clock-path slew, ss          0.727 ns        0.907 ns        0.865 ns        0.75 ns
port registers over 0.5 ns            none            none (0.226)    none (0.196)    0.5 ns
SRAM addr0 slew, ss                   0.854 ns        1.376 ns        0.784 ns        0.04 ns
slew misses at ss                     173, 1.557 ns   229, 1.376 ns   66, 1.056 ns    SDC
slew misses at tt                     8               4               none            SDC
clock pin slew at tt                  429.64 ps       372.62 ps       373.12 ps       150 ps
antennas                              66 nets         43 nets         176 nets        none
met4 spacing (router, kit deck)       21, 21          17, 17          15, 15          none
shorts                                3               4               3               none
====================================  ==============  ==============  ==============  =======

The port skew figure is sign-off's largest distance of a port register from
the mean arrival. IR drop is 0.04% (0.674 mV) and power 107.98 mW, 91.60 mW of
it in the macros, estimates on the typical-only SRAM model. Sign-off reads
41,877 standard cells after synthesis and 4.01 m of signal wire; mutants 28 of
30, with the same two survivors.

Own checks under ``make signoff``: the scan shift through all twelve chains,
the floorplan check, the latency check, the four-state reset check and the
reset-domain check pass. The clock report fails on core_clk's insertion delay,
skew at ss and clock-path slew (runs/clock-report.rst); ``make sram-pin-slew``
fails at every corner, since every addr0 and addr1 pin lies beyond the
macro's 0.04 ns table:

::

  ss_100C_1v60 addr0 pins 90 over_table 90 worst 0.784 at u_ring.u_bank5.u_sram/addr0[3]
  ss_100C_1v60 addr1 pins 90 over_table 90 worst 0.815 at u_ring.u_bank8.u_sram/addr1[2]
  tt_025C_1v80 addr0 pins 90 over_table 90 worst 0.495 at u_ring.u_bank5.u_sram/addr0[3]
  ff_n40C_1v95 addr0 pins 90 over_table 90 worst 0.335 at u_ring.u_bank5.u_sram/addr0[3]

``make THREADS=6 handoff`` built every view of the final database. The
hand-off check leaves two findings: the Liberty models' clock offsets from the
clock report spread over 0.092 ns at ss and 0.059 ns at tt, against its
0.05 ns (route-14: 0.061 ns at ss alone; route-15: 0.087 and 0.056 ns). The
clock report exceeds the ss model by 0.149 to 0.241 ns.

Causes of what is still open
----------------------------

Read on the final netlist with sign-off's ss parasitics:

- Clock-path slew. The worst pin is now u_ring.u_bank3.u_sram/clk0 at
  0.865 ns (bank 4's clk0 0.830 ns), on the clk0 branch of banks 3 and 4.
  Its clkbuf_16 stands beside bank 4, 490 um east of bank 3, and leaves its
  output at 0.341 ns; the net carries 0.17 pF of wire and 71 antenna diodes
  (0.08 pF of pin load with the two clk0 pins). The diodes are not on the net
  after the detailed route; the ECO stage leaves them there, as on route-16.
  The ribs' worst pin is 0.674 ns.
- Antennas. The ECO stage routed 2,669 nets again (route-15: 1,514), and it
  has no antenna round after its route, so the nets with new repeaters carry
  most of the 176.
- Setup. The ECO stage's repairs read +0.323 ns on the placement estimates of
  the nets that they changed; after their route the same path reads
  -0.099 ns.

Not run
-------

The rise of the hand-off spread was not traced. No ECO stage on the routed
database was scripted for the last setup miss or for the clk0 branch, and no earlier ECO script or metal patch exists outside
the flow's stages.

The routed layout is runs/route-17.png, written by flow/image.tcl from the
final database and reduced to 40% with ImageMagick.
