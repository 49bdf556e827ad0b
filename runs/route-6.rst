route-6: read columns, new packer and unit slabs through sign-off
=================================================================

route-6 routes place-16 (runs/place-16.rst) with the spine tree of
runs/cts-fishbone.rst. It ran under make with 8 threads, from the clock tree
to `make signoff`.

Global route
------------

The first attempt kept the spacing rule on the spine's seven nets. After its
30 rounds the router dropped one of them and started its rounds again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_root_buffer

With overflow left, that would have cost seven times 30 rounds, so the
attempt was stopped and the stage again takes every rule off (design review
row D6). The route then ended in 19 minutes with::

   met1            299713        235589           78.60%             7 /  2 / 25897
   met2            286908        259099           90.31%             2 / 11 / 27835
   met3            211889        134067           63.27%             7 /  2 / 3946
   met4            132391         65329           49.35%             2 /  7 / 3694
   Total           930901        694084           74.56%            18 / 22 / 61372
   [INFO GRT-0018] Total wirelength: 6750704 um

==================================  =============  =============
Figure                              route-5        route-6
==================================  =============  =============
global overflow                     73,314         61,372
met1 / met2 overflow                34,026 /       25,897 /
                                    25,694         27,835
wire length                         7.22 m         6.75 m
overflow over the macros            76%            87%
worst band line (placed nets)       108.8%         96.7%
nets in two channels of one row     799            603
==================================  =============  =============

The band itself overflows little (1,052 in the congestion report's gcells,
against 25,299 over the macros). Its met1 to met4 are nearly full, with met2
at 90% of its derated capacity, so the router sends nets over the macros,
where every layer up to met4 is blocked, most of them within 300 um of the
band on either side. Overflow is spread along the whole width, 1,700 to 3,100
a 200 um column, and highest at x = 2,000 to 2,400 um beside the packer.
Repair and antenna repair were skipped, since the route overflows, and
setup on the detoured global-route parasitics was -5.134 ns (TNS -422.5 ns)
with hold at -0.994 ns.

Detailed route, ECO and GDS
---------------------------

Detailed routing, bounded to one iteration after the first, ran for 53
minutes on 8 threads and ended with 198,801 markers and 4.71 m of wire
(route-5: 260,954 and 5.11 m). Antenna repair was skipped, since the global
route overflows. The new ECO stage passed the database through unchanged for
the same reason::

   ECO skipped: the global route overflows (/work/main/build/flow/logs/5_1_congestion.rpt)

Sign-off
--------

`make signoff` gave SIGNOFF OPEN with 22 checks passed and every miss on the
pending list (runs/route-6-signoff.txt). The rtl and structure checks, open on
route-5, now pass.

==================================  ======================  ======================
Figure                              route-5                 route-6
==================================  ======================  ======================
setup func ss / tt / ff             -4.774 / +2.911 /       -8.407 / +0.937 /
                                    +4.177 ns               +3.146 ns
setup shift ss (recovery)           -3.057 ns               -2.016 ns
hold func ss / tt / ff              -3.032 / -1.909 /       -1.533 / -0.106 /
                                    -1.159 ns               -0.094 ns
hold shift ss / tt / ff             -4.757 / -2.723 /       -3.984 / -2.217 /
                                    -1.717 ns               -1.418 ns
router markers (checker)            36,363                  36,260
DRC violations (kit deck)           78,240                  65,280
LVS shorts / wires on SRAM met1     1,083 / 79,180          1,339 / 75,843
antenna nets                        758                     766
slew / capacitance pins at ss       4,884 / 127             3,624 / 66
power (estimate)                    112.07 mW               110.54 mW
static IR drop (estimate)           0.52% (8.3 mV)          0.47% (7.6 mV)
==================================  ======================  ======================

The worst setup path runs in the walker, from read_slot to cw_remaining[12],
both in the walker's slab, through nets that the router detoured over the
macros. In func, hold at ff_n40C_1v95 is 94 ps short on the write data into
bank 1, and at ss_100C_1v60 on a lane input (lane_data1[2]). In shift the
worst hold is a scan input (scan_in[5] into the table sets). Every figure rests on the detours, since repair waits for a route
without overflow.

The own checks in `make signoff`:

* Clock report (runs/clock-report.rst): core_clk insertion 7.067 ns and skew
  2.157 ns at ss against 3.0 and 0.6 ns, with 4.002 ns of clock-path slew. The
  tree stage's estimate was 4.59 ns (runs/cts-fishbone.rst), and the rest
  comes from clock nets routed through the overflow. Lane skews are 0.599,
  0.247, 0.459 and 0.487 ns at ss against 0.5. Every bank's capture registers
  lead clk1 by 0.281 to 0.322 ns at ss and 0.087 to 0.101 ns at ff, against
  50 ps (route-5: 0.002 to 0.008 ns). The eight Gray buses take at most
  1.283 ns with a spread of at most 0.905 ns, against 5 and 1.5 ns.
* Scan shift on the final netlist: first failed on a missing model of
  sdlclkp_4, which the tree stage now uses, then passed on all twelve chains.
* Floorplan check, four-state reset check and tests/latency (2, 4 and 6
  demappers): pass.

Three attempts at routing capacity are now recorded: density and channel
settings (runs/route-3.rst, runs/route-4.rst), the trunk tree with the
channels at 350 um (route-5), and the read columns, the new packer and the
unit slabs (route-6). Each lowered the overflow, none removed it, and the
band stays the limit. What would remove it is fewer west-east nets than the
band's 1,042 to 1,099 free tracks less 20%, that is fewer than about 850 at
every vertical line against 1,063 today, or a taller band, which the frozen
outline does not allow.
