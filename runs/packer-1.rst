packer-1: a smaller packer network
==================================

The first routed layout (route-5) overflowed by 73,314, and east of
x = 1,800 um, where the packer stands, more placed nets crossed each vertical
line of the band than it has tracks (Design review, row D4). The packer there
fed a six-beat ring from two cascaded shifters. Part A of a read was shifted
by the fill level into 576 bits, part B was shifted down by the split into
384 bits, and both buses went to every beat, with a stage-7 register
(576 bits) ahead of them and a 6:1 read mux behind.

The packer was rewritten at 2610d48. One rotator turns the read's compacted
LLRs by a running lane pointer, and beats keep their LLRs at the lanes where
they arrive, so part B needs no shifter of its own. The output turns the head
beat back to lane 0. The stage-7 register is gone, the 384 rotated bits reach
seven beat entries, and each entry loads only the lanes that fall to it. The
Units document (section Packer) describes the design.

Size
----

The packer alone was synthesized before and after with
``yosys -c scripts/packer_size.tcl`` (ABC's speed script at 13,333 ps and the
ss_100C_1v60 Liberty, as in the flow), and ``scripts/net_fanout.py`` counted
the sinks of every net in the result. The old RTL was given through
``PACKER_SOURCE`` from ``git show 2610d48~1:rtl/dmr_packer.sv``. DEMAPPERS is 4.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
cells                                        15,254      14,191
cell area (um2)                              140,973     133,526
flip-flops                                   2,408       2,069
clock gates                                  74          77
signal nets                                  15,293      14,227
signal sink pins                             43,042      38,045
signal nets with fanout above 16             139         128
signal nets with fanout above 64             73          45
data bits sent to every beat entry           960         384
===========================================  ==========  ==========

::

       15254 1.41E+05 cells
       14191 1.34E+05 cells
    signal nets with fanout above 64: 73
    signal nets with fanout above 64: 45

The gain is smaller than the data buses suggest. Removing parts of the new RTL
one at a time showed that the rotator maps to about 3,200 cells, the output
rotation and start lanes to about 2,000, the sample compaction to about 1,850
and the per-lane beat targets to about 1,150. The per-lane selects cost more
than the per-beat chunk selects that they replace, and the ring needs a
seventh beat because the stall now looks only at the read that is held.

Function and latency
--------------------

========================================  ==============  ==============
Run                                       Before          After
========================================  ==============  ==============
tests/latency, DEMAPPERS 4 (worst)        12 cycles       12 cycles
tests/latency, DEMAPPERS 2 (worst)        12 cycles       12 cycles
tests/latency, DEMAPPERS 6 (worst)        13 cycles       12 cycles
tests/latency, DEMAPPERS 6, case wide     13 cycles       11 cycles
tests/read_side, 15 cases                 not run         15 passed
sign-off bench, drain_cycles              3,464           3,464
========================================  ==============  ==============

Sign-off's mutants and coverage checks passed at 2610d48 (29 of 30 mutants
over all modules and 18 of 20 in control logic caught, in 342 s). The draw
put 10 mutants in the packer, and the bench caught all of them. The three
survivors lie in dmr_clock_gate (a register-port gate), dmr_tables and
dmr_bank_select, and coverage lists no line of the packer as missed.

With the stage-7 register gone, LLRs reach the output register at cycle 8,
so a beat queued behind others leaves one cycle earlier. A partial beat now
waits four cycles instead of three, which still gives 12.

Not checked
-----------

No placement or global route has run with the new packer, so its effect on
the overflow near x = 1,800 um is not measured. Stage 7 now holds the
compaction, the rotator and the beat writes in one cycle, and no timing
analysis of it has run.
