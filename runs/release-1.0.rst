release-1.0: the route-6 layout under the release bars
======================================================

Release 1.0 is commit 0e9b721, the layout of route-6 (runs/route-6.rst) with
its records. It is not signed off.

`signoff run signoff/raritan_dmr.toml --release` on that layout, with 8
threads, ended::

   SIGNOFF FAIL raritan_dmr (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an item on the pending list fails instead of standing
open, so the seven checks that `make signoff` reports as OPEN fail here with
the same figures. The record check passed 16 of 16 items against
runs/signoff.csv, which `signoff run --record` wrote from the same layout in a
run of its own, since a release run refuses to write the record. The check
lines are in runs/release-1.0-signoff.txt.

`make signoff` from a clean clone with an empty HOME rebuilt the layout from
commit 25dedcb, whose RTL, constraints and flow equal the release commit's;
the later commits add the scan shift's sdlclkp_4 model, records and
documents. It gave SIGNOFF OPEN with every figure equal to the project's
build, and its scan shift, which failed on the missing model, passed once the
model was added (README, Status). `make handoff` built every view from the
project's build of the same layout, and again in the clean clone brought to
c0e9b31, and its check gave "hand-off check: 0 findings" both times.

What the release bars found open is the list of signoff/pending: routing
(61,372 of global overflow), DRC (65,280), LVS (1,339 shorts), antennas (766
nets), slack (setup -8.407 ns, hold -3.984 ns), clocks (port-register skew
0.611 ns, clock pin slew 0.817 ns at tt) and electrical (3,624 slew pins at
ss), with the clock report's core_clk figures (7.067 ns, 2.157 ns) among the
project's own checks.
