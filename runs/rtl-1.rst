rtl-1: a registered queue head and derived scaled metrics
=========================================================

eco-6's worst setup paths ran from the grant queue's read pointer through the
entry multiplexer, the table lookup and the walker's pilot multiplexers to its
pilot register, 13.7 ns of logic and wire across the band (-2.228 ns at ss,
55 endpoints). Synthesis gave 44,956 cells against the specification's
38,000, and the global route overflowed by 61,372.

The RTL changed at dff2df2, after the freeze:

- The grant queue's head is a register that holds the entry at the read
  pointer. A pop loads the next entry, or the incoming one when it is
  written there in the same cycle, and a push into an empty queue loads the
  incoming one. A k-induction proof (tests/unit/grant_queue) shows that the
  register equals the entry at the read pointer whenever the queue holds one.
  The same proof fails when the same-cycle bypass is removed.
- The demappers take form c of runs/cells-1.rst: S x L1 and S x L3 are
  multiplied in stage 4, and the other scaled metrics follow from the product
  before them in stage 5.

The change was reviewed against the specification (doc/design_review.rst,
rows X1 to X13). Rows X10 and X11 stay open: the demapper keeps unused metric
registers, which synthesis removes but lint reports, and two of its clock
gates drive 34 flops against the plan's 32.

Checks on the RTL
-----------------

=====================================  ==========================================
Check                                  Result on dff2df2
=====================================  ==========================================
sign-off bench                         20 of 20, drain 3,464 cycles
sign-off coverage                      lines 99.2%, branches 98.2%
sign-off mutants                       29 of 30, control 20 of 20, survivor 11
tests/latency                          27 cases pass, at most 12 cycles
tests/read_side                        2, 4 and 6 demappers pass
tests/reset_x                          pass
tests/unit/demap                       pass, 45,355 results against the model
tests/unit/grant_queue                 proof passes
runs/cells-1/compare.sh (form c)       393,216 inputs equal
tests/lint/run.sh                      fails, ten unused demapper signals
=====================================  ==========================================

The sign-off figures above come from `signoff run --only
bench,design,coverage,mutants` on the worktree of dff2df2, and again from the
clean run below.

Flow
----

The clean clone of dff2df2 ran `make signoff` with 6 threads and an empty
HOME, from an empty build. It includes the typical corner in the ECO rounds
(runs/eco-8.rst).

==========================================  ==============  ==============
Figure                                      route-6, eco-6  rtl-1
==========================================  ==============  ==============
cells after synthesis                       44,956          40,580
global overflow                             61,372          45,838
global route wire                           6.751 m         6.355 m
router markers after the routing stage      198,801         167,529
round 1 router markers                      300,286         192,317
round 1 setup / hold after route            -7.898 /        -6.270 /
                                            -0.986 ns       +0.024 ns
round 2 nets routed                         1,432           622
round 2 setup after route                   -3.733 ns       -4.561 ns
round 2 setup sum after route               -46.9 ns        -13.6 ns
round 3 nets routed                         484             187
round 3 setup after route                   -2.228 ns       -4.408 ns
round 3 setup sum after route               -59.3 ns        -14.9 ns
==========================================  ==============  ==============

route-6's figures are those of eco-6's run.

After the second round one endpoint holds most of the setup sum. Its path
ends in _55764_, a nor3_4 whose net reaches one pin 155 um away but was
routed round the overflow with 550 fF of wire::

   1    0.550    8.436    5.959   19.848 ^ _55764_/Y (sky130_fd_sc_hd__nor3_4)
   1    0.003    0.316    2.271   22.120 ^ _55765_/X (sky130_fd_sc_hd__a41o_1)
                                  -4.561   slack (VIOLATED)

The repairs cannot buffer a net on its extracted parasitics, and the rounds
route again only the nets whose pins change, so this wire stood through the
third round.

Sign-off of the first attempt (rtl-1a)
--------------------------------------

SIGNOFF FAIL with 20 checks passed. The parasitics check failed on one net::

   fail ss_100C_1v60: 1 of 50357 loaded nets have no or partial parasitics
   (unrouted or open?): net19260

The net of place19260 has eleven loads, and the extraction finds no wire at
_54287_/B1 and _54463_/B1. The first round's route, bounded to one iteration
over the overflow, left it open, and the later rounds kept its wires: the
first round's own extraction already shows the two pins without wire.

==================================  ======================  ======================
Figure (sign-off)                   eco-6                   rtl-1a
==================================  ======================  ======================
setup func ss / tt / ff             -2.228 / +2.014 /       -4.408 / +2.924 /
                                    +3.197 ns               +4.034 ns
setup func ss, endpoints and sum    55, -58.4 ns            37, -14.5 ns
setup shift ss (recovery included)  +0.185 ns               +0.165 ns
hold func ss / tt / ff              +0.124 / +0.045 /       +0.219 / +0.060 /
                                    +0.015 ns               +0.012 ns
hold shift ss / tt / ff             +0.124 / -0.027 /       +0.235 / +0.060 /
                                    +0.015 ns               +0.012 ns
slew / capacitance misses at ss     1,277 / 9               3,882 / 15
antenna nets                        30                      31
router checker faults               38,656                  40,629
DRC violations (kit deck)           77,269                  52,810
LVS shorts / SRAM met1 wires        1,437 / 88,050          1,187 / 53,578
core_clk insertion / skew at ss     6.467 / 1.565 ns        6.524 / 1.669 ns
lane clock skews at ss              0.602 / 0.254 /         0.288 / 0.217 /
                                    0.470 / 0.491 ns        0.277 / 0.213 ns
clock-path slew at ss, worst        3.013 ns (lane_clk2),   1.719 ns (core_clk),
                                    0.793 ns (reg_clk)      0.494 ns (reg_clk)
Gray bus delay / spread, worst      1.287 / 0.883 ns        1.158 / 1.242 ns
capture lead on clk1, least         0.087 ns (ff)           0.087 ns (ff)
IR drop / power                     0.47%, 110.33 mW        0.36%, 108.79 mW
logic cells (sign-off)              41,954                  37,821
starting utilization                44.4%                   42.4%
==================================  ======================  ======================

The worst setup path is the one of _55764_. The paths from the grant queue to
the walker now meet setup, with 0.124 ns to spare from head[33] to the
walker's scale[4]. After _55764_'s path the misses are packer paths of
-0.619 ns and less.

Own checks: scan shift through all twelve chains, the 27 latency cases and
the four-state reset check passed. The floorplan check failed on one item,
the starting utilization (42.4% against 45% within 2%): the outline is frozen,
and the change removed 4,376 cells from it. The clock report failed on its
figures, as before.

The next demapper change
------------------------

runs/rtl-1/demap_next.patch removes the demapper's unused metric registers and
signals (design review row X10) and registers S x I in 16 bits and S x L3 in
14 bits, which brings each metric gate to 30 flops (row X11). On dff2df2 it
gives:

- synthesis: 40,448 cells, against 40,580;
- tests/lint/run.sh passes;
- tests/unit/demap passes, and runs/cells-1/compare.sh against the demapper
  of d8ed6a4 passes over 393,216 inputs;
- the global route of its own placement (run rtl-2, 7 threads) overflows by
  49,022, against 45,838 for rtl-1a, which shows the spread between two
  placements of nearly the same netlist.

It waits for the next layout from synthesis.

Attempt 2: nets routed again
----------------------------

The later rounds now take up two more kinds of wire before the held route
(flow/eco_route.tcl, 3d08715):

- nets that the session's extraction finds open at a pin, read from
  ``report_parasitic_annotation``. These also include every net that has
  just received a diode, which the round routes again anyway;
- nets that still exceed a capacitance limit after the repairs, since the
  repairs cannot buffer a net on its extracted parasitics. As before, the
  held route gives a net one guide over its pins' box when its guides span
  more than twice its pins' half-perimeter plus 100 um.

The clean clone was brought to 3d08715, and `make signoff` kept the stages up
to the first round by their stamps.

=================================  ===============  ===============
Figure (round 2's own session)     rtl-1a           rtl-1b
=================================  ===============  ===============
nets over a capacitance limit      none taken up    14
nets routed                        622              636
of them with a direct guide        28               40
router violations, iteration 6     7,815            8,456
setup after route                  -4.561 ns        -1.254 ns
setup sum after route              -13.6 ns         -8.7 ns
hold after route                   +0.026 ns        +0.027 ns
=================================  ===============  ===============

The third round then stopped in its first setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_read_side.u_packer.head\[0\]$_DFFE_PN0P_/Q' and net
   'u_read_side.u_packer.head\[0\]' at grid (2163150, 1010850): found route
   to 1 pins, expected 4

The net's guides in the second round's layout reach only one of its four
pins, and the repair's buffering reads the net's tree from those guides. The
final stage now takes the second round's layout (``ECO_ROUNDS ?= 2``,
09aaf69), and the clean clone ran `make signoff` again on that commit.

Sign-off of rtl-1
-----------------

With 09aaf69 the clone kept every stage up to the second round by their
stamps and ran the final stage, GDS, sign-off and the own checks. Sign-off
gave SIGNOFF FAIL with 20 checks passed: net19260 is still open, since the
second round's session did not report it, and the seven checks open before
stay open. That session's annotation report listed 283 nets as open. The
round had just placed 330 diodes, which it connects without wire, so most of
them are likely diode nets, which the round routes again anyway; this was
not checked net by net.

==================================  ======================  ======================
Figure (sign-off)                   rtl-1a                  rtl-1
==================================  ======================  ======================
setup func ss / tt / ff             -4.408 / +2.924 /       -1.254 / +2.924 /
                                    +4.034 ns               +4.035 ns
setup func ss, endpoints and sum    37, -14.5 ns            39, -8.3 ns
setup shift ss (recovery included)  +0.165 ns               +0.154 ns
hold, least over modes and corners  +0.012 ns (ff)          +0.027 ns (ff)
slew / capacitance misses at ss     3,882 / 15              3,810 / 3
antenna nets                        31                      57
router checker faults               40,629                  40,586
DRC violations (kit deck)           52,810                  53,013
LVS shorts / SRAM met1 wires        1,187 / 53,578          1,179 / 53,676
core_clk insertion / skew at ss     6.524 / 1.669 ns        6.505 / 1.651 ns
lane clock skews at ss, worst       0.288 ns                0.284 ns
core_clk port-register skew at ss   1.127 ns                1.110 ns
IR drop / power                     0.36%, 108.79 mW        0.36%, 108.77 mW
==================================  ======================  ======================

The worst setup path now runs from u_ring_write.sample_index[1] to
u_ring_write.excluded (-1.254 ns). The next ones start at scan inputs in func
mode (scan_in[7] to u_ring.u_bank6.cap_data[9], -1.128 ns), whose hold cells
for the typical corner lengthen them. The antenna nets rise from 31 to 57,
since the third round's diodes are gone.

The own checks gave the same results as rtl-1a: scan shift, latency and the
four-state reset check passed, the floorplan check failed on the starting
utilization and the clock report on its figures. `make handoff` in the clone
gave "hand-off check: 0 findings" once the clone's runs/clock-report.rst held
rtl-1's report. Against eco-6's report, which the clone's checkout still held,
it gave 32 findings, every one a clock insertion offset of the timing models.

Open
----

- net19260 stays open. The second round's test for open nets did not find
  it. A session on the first round's layout, extracted as the rounds do but
  without diodes, gives "Found 0 partially unannotated drivers", so the
  annotation report does not see this open at all, while sign-off's check
  does. A connectivity check of each routed net against its pins would not
  depend on that report.
- The third round stops on RSZ-0074. Guides that reach every pin of each
  rerouted net, or a global route of such nets before the repairs, would let
  it run.
- Design review rows X10 and X11 wait for the next layout from synthesis.
