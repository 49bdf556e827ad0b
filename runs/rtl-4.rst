rtl-4: the demapper's metric flops under three gates
====================================================

Design review row X14: metric gates 2 and 3 of each demapper drive 11 and 8
flops in rtl-3's synthesized netlist, against the plan's 16 to 32 per gate.
Two attempts had failed (runs/rtl-3.rst): merging the two gates lets
synthesis merge the scale's two copies, which exist to halve its fanout,
and a keep attribute on the second copy's signal does not stop that merge.

Change tried
------------

runs/rtl-4/metric_gates.patch (the `git diff` of rtl/dmr_demap.sv between
the run's commit and e94bf38) groups the metric flops per axis: each axis's
first metric with its own copy of the scale (24 flops) under one gate, and
both third metrics with the bits per axis (31 flops) under the third. The
two copies stand under different gates, so synthesis cannot merge them.

On the RTL, in a worktree:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
sign-off design, bench                 14 of 14; 20 of 20, drain 3,464 cycles
sign-off coverage                      lines 99.2%, branches 98.2%
sign-off mutants                       29 of 30, control 20 of 20, survivor 11
tests/lint/run.sh                      passes
tests/unit/demap                       passes, 45,355 results against the model
tests/latency, tests/reset_x           pass
tests/read_side                        2, 4 and 6 demappers pass (24 cases)
=====================================  ==========================================

The sign-off figures come from `signoff run signoff/raritan_dmr.toml --only
design,bench,coverage,mutants -j 3`. Synthesis gives 40,929 cells against
40,448: 269 clock gates, every one driving 19 to 32 flops, and 8 flops more,
since bits that synthesis had merged between the first and third metrics of
one axis now stand under different gates. The rest of the difference comes
from ABC's mapping of the changed netlist, spread over all cell types.

Run
---

A clean clone of the commit (e94bf38 with the patch) ran `make signoff` with
8 threads and an empty HOME, from an empty build, beside eco-9s and
place-20.

==========================================  ==============  ==============
Figure                                      rtl-3           rtl-4
==========================================  ==============  ==============
cells after synthesis                       40,448          40,929
HPWL at the end of global placement         2.585 m         2.634 m
band density after global placement         59.0%           59.0%
buffers inserted by repair                  292 in 77 nets  297 in 84 nets
worst band line at detailed placement       84.0%           83.3%
band lines at 80% or more                   11              12
nets in two channels of one row             498             486
design area after the clock tree            3.495 mm2       3.499 mm2
worst band line at the global route         93.8%           93.7%
band lines at 80% or more (global route)    22              20
global overflow                             49,022          63,559
global route wire                           6.262 m         6.572 m
setup / hold at the global route            -2.072 /        -2.722 /
                                            -0.339 ns       -1.656 ns
router markers after the routing stage      174,383         308,023
round 1 router markers                      191,990         300,976
round 1 setup / hold after route            -0.552 /        -2.255 /
                                            -0.143 ns       +0.020 ns
round 1 setup sum after route               -22.5 ns        -179.8 ns
==========================================  ==============  ==============

The placement is as good as rtl-3's by every measure the flow reads: the
same band density, the same band lines and slightly fewer nets across a
macro. The global route, run on it with the same settings, overflows by 30%
more and carries 5% more wire, and the detailed route leaves 77% more
markers. Under this much overflow the router's outcome moves with small
changes of the placement (rtl-1 and rtl-3, with nearly the same netlist,
gave 45,838 and 49,022).

The run was stopped in the second ECO round, since after the first round
its setup stood 1.7 ns and its router markers 57% worse than rtl-3's, and
on rtl-3 the later rounds took setup only from -0.552 ns after the first
round to -0.354 ns after the fourth (runs/eco-9.rst).

Decision
--------

The patch is not applied: its first layout routes worse than the layout
that the block hands over, for a finding of low severity. Row X14 stays
open with the patch as its fix, for the next layout from synthesis. This is
its third attempt.
