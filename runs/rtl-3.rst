rtl-3: the demapper without unused registers, extraction apart from the layout
==============================================================================

rtl-1 left design review rows X10 and X11 open, and its sign-off failed the
parasitics check on net19260. This run takes three changes from an empty
build:

- 6f7f8f4 applies runs/rtl-1/demap_next.patch: the demapper's unused metric
  registers and signals are removed, and S x L1 and S x L3 are registered in
  16 and 14 bits.
- 1ec83a9 and 4bc0b30 extract each ECO round's layout in a session of its
  own (runs/extract-1.rst). The second and third rounds also route again
  the nets whose extracted resistor network leaves a pin apart.
- c653c5d takes the third round's layout into the final stage.

Checks on the RTL
-----------------

On 6f7f8f4, in a worktree, before the clean run:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
sign-off design, bench                 14 of 14; 20 of 20, drain 3,464 cycles
sign-off coverage                      lines 99.2%, branches 98.2%
sign-off mutants                       29 of 30, control 20 of 20, survivor 11
tests/lint/run.sh                      passes
tests/unit/demap                       passes, 45,355 results against the model
tests/unit/grant_queue                 proof passes
tests/latency                          27 cases pass
tests/read_side                        2, 4 and 6 demappers pass (24 cases)
tests/reset_x                          passes
=====================================  ==========================================

The sign-off figures come from `signoff run --only
design,bench,coverage,mutants -j 4`.

Synthesis gives 40,448 cells (rtl-1: 40,580). In the synthesized netlist,
metric gates 0 and 1 of each demapper drive 29 flops (rtl-1: 32; the RTL
registers 30, and synthesis removes one constant bit), so row X11 is closed.
Gates 2 and 3 drive 11 and 8 flops, below the plan's 16, as in rtl-1's
netlist (new row X14). The other 265 of the 273 clock gates drive 16 to 32.

A merge of gates 2 and 3 was tried on a worktree of d88a322: lint,
tests/unit/demap, tests/reset_x, tests/latency, and sign-off's design, bench
and coverage checks pass on it, but synthesis merges the two copies of the
scale once they share a clock. The merged gate drives 11 flops, the copy that
halves the scale's fanout is gone, and the count rises to 40,649 cells. With
a keep attribute on the second copy's signal, synthesis still merged the two
copies (40,649 cells, the merged gate at 11 flops). The merge is not kept.

Flow
----

The clean clone of 1ec83a9 ran `make signoff` with 8 threads and an empty
HOME, from an empty build.

==========================================  ==============  ==============
Figure                                      rtl-1           rtl-3
==========================================  ==============  ==============
cells after synthesis                       40,580          40,448
band density after global placement         59.0%           59.0%
global overflow                             45,838          49,022
global route wire                           6.355 m         6.262 m
router markers after the routing stage      167,529         174,383
round 1 router markers                      192,317         191,990
round 1 setup / hold after route            -6.270 /        -0.552 /
                                            +0.024 ns       -0.143 ns
==========================================  ==============  ==============

The second round then stopped in the extraction of its input route::

   [ERROR ODB-0390] order_wires failed: net net19028, shorts to another term
   at wire point (1219690 773330)

It had inserted its 362 diodes, each at first on its gate's pin, and the
extraction, now in a session of its own, orders every net's wires and found
one touching a diode (runs/extract-1.rst). 4bc0b30 extracts the input
route before the diodes. The clone was brought to 4bc0b30, which changed
the script that the first round shares, and `make signoff` ran the first
round again with the same result (191,990 markers, -0.552 / -0.143 ns) and
then the second round.

The second and third rounds were first tried on the clone's first-round
layout in a scratch folder with 6 threads (rtl-3t):

==========================================  ==============  ==============
Figure (rtl-3t)                             round 2         round 3
==========================================  ==============  ==============
diodes inserted                             362             65
cells added                                 392             68
nets routed                                 535             176
held route markers                          6,583           1,707
setup / hold after route                    -1.204 /        -0.406 /
                                            -0.099 ns       +0.033 ns
setup sum after route                       -3.418 ns       -0.533 ns
open nets in the extraction                 0               0
==========================================  ==============  ==============

After the second round, hold missed by 99 ps at the typical corner from
u_read_side.u_read_column1.sampled_hit[2] to captured_hit[2], whose capture
clock arrives 0.67 ns after the launch clock. The third round repaired it
without stopping, so c653c5d takes the third round's layout. In the clone
the second round of 4bc0b30 gave the same figures as in rtl-3t (-1.204 /
-0.099 ns after its route, no open net), and make was stopped at the final
stage to bring the clone to c653c5d.

Sign-off
--------

`make signoff` on c653c5d in the clone ran the third round, the final stage,
GDS, sign-off and the own checks. SIGNOFF FAIL with 20 checks passed. The
parasitics check found no open net at any corner ("0 of 50174 loaded nets
have no or partial parasitics") and failed only on its pending row, which
asks to be removed: "nothing fails under the pending row
raritan_dmr:parasitics: remove the row". The row is removed. The seven
checks open before stay open.

==================================  ======================  ======================
Figure (sign-off)                   rtl-1                   rtl-3
==================================  ======================  ======================
setup func ss / tt / ff             -1.254 / +2.924 /       -0.406 / +2.846 /
                                    +4.035 ns               +3.850 ns
setup func ss, endpoints and sum    39, -8.3 ns             5, -0.637 ns
setup shift ss (recovery included)  +0.154 ns               +0.217 ns
hold func ss / tt / ff              +0.213 / +0.049 /       +0.070 / +0.056 /
                                    +0.027 ns               +0.033 ns
hold shift ss / tt / ff             +0.213 / +0.049 /       +0.185 / +0.056 /
                                    +0.027 ns               +0.033 ns
parasitics                          net19260 open           no open net
slew / capacitance misses at ss     3,810 / 3               3,650 / 2
antenna nets                        57                      36
router checker faults               40,586                  37,801
DRC violations (kit deck)           53,013                  53,225
LVS shorts / SRAM met1 wires        1,179 / 53,676          1,141 / 52,660
core_clk insertion / skew at ss     6.505 / 1.651 ns        6.805 / 2.002 ns
core_clk port-register skew at ss   1.110 ns                1.088 ns
lane clock skews at ss              0.284 / 0.216 /         0.293 / 0.330 /
                                    0.279 / 0.213 ns        0.184 / 0.281 ns
clock-path slew at ss, worst        1.717 ns (core_clk),    1.778 ns (core_clk),
                                    0.492 ns (reg_clk)      0.565 ns (reg_clk)
Gray bus delay / spread, worst      1.155 / 1.228 ns        1.215 / 0.792 ns
capture lead on clk1, least         0.283 (ss), 0.088 (ff)  0.278 (ss), 0.085 (ff)
IR drop / power                     0.36%, 108.77 mW        0.34% (5.5 mV),
                                                            108.52 mW
logic cells (sign-off)              37,821                  37,703
starting utilization                42.4%                   42.1%
==================================  ======================  ======================

IR drop and power rest on the SRAM's typical-only model and are estimates,
as is every figure that involves a macro clock pin.

The worst setup path runs inside demapper 3, from metric_q3[1] through an
or4_4 whose net was routed round the overflow::

   2  292.4594  0.8434  1.6810   7.2198 v _27933_/X (sky130_fd_sc_hd__or4_4)
   5   29.2254  0.1770  1.6012   8.8210 v _28888_/X (sky130_fd_sc_hd__maj3_4)
   ...
                                -0.406   slack (VIOLATED)

The kit deck's count is close to rtl-1's (53,225 against 53,013, on a
different layout), so the re-encoding was at most a small part of it; the
violations follow the overflowing route. The extraction change closed the
open net, and with the third round the setup sum fell from -8.3 to
-0.637 ns.

core_clk's tree is later and wider than on rtl-1: the spine's half drivers
take 1.79 to 1.85 ns behind a root buffer that drives 638 fF of routed
spine, as the first ECO round routes the clock nets again through the
overflow.

With the row removed, `signoff run --only parasitics` in the clone on
eb689a5 passed: "PASS  parasitics   3 of 3 items passed". `make handoff` in
the clone gave "hand-off check: 0 findings".

Own checks: scan shift through all twelve chains, the 27 latency cases and
the four-state reset check passed. The floorplan check gave "floorplan
check open: 1 items, each in signoff/pending (utilization)" with 42.1%. The
clock report failed on its figures, as before.
