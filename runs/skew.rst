skew: lane skew absorbed by deskew
==================================

These runs measure the largest skew between lanes, in nibbles, that the
elastic buffers and deskew absorb with every later frame stored and served,
with each symbol's full idles and with symbols back to back. Deskew absorbs 12
nibbles at both spacings in every run of both kinds. At 13 nibbles a run with
idles fails with LANE_FULL, and a run without idles loses its frame starts to
the hold limit in most runs.

The runs were made on 7f22942, with the hold limits of the Deskew section of
the Interface document (ten entries of another lane, or a held buffer's marker
and thirteen entries behind it).

Setup
-----

``tests/skew/run.sh`` compiles the full-chip testbench with Verilator under the
top module ``skew_top``, which adds a probe. The probe logs each stored,
abandoned or refused frame, each deskew error with the four head entries, each
frame-start marker dropped by the hold limit and each word dropped at a full
buffer. At the end it gives the deepest fill of each buffer as its write side
counts it, against the read pointer after its two lane_clk flops.
``tests/skew/cases.py`` writes the cases through the reference model, which
checks every beat, the counters and the sticky bits (LANE_FULL included).

The lane clocks run at 62.494 ns (lane 0) to 62.505 ns (lane 3), from 96 ppm
above to 84 ppm below 16 MHz. A symbol tick comes every 20 us at 50 kHz and
every 40 us at 25 kHz, so a symbol of 260 (516) nibbles is followed by 60
(124) idles. The testbench delays a lane's marker by a set number of lane
clocks after every tick. In an early run one lane sends at the tick and the
other three wait the skew. In a late run one lane waits the skew and the other
three send at the tick.

With ``IDLES=0`` every lane runs at lane 0's period of 62.494 ns, and a symbol
tick comes every 260 (516) lane_clk0 edges, so the symbols follow back to back
with no idles. The tick falls at a random offset after a lane_clk0 edge. The
probe also gives each lane's lag behind the earliest at every frame start, in
lane cycles, and the lane that is moved trails or leads by the skew plus a
fraction of a cycle (11.95 to 12.95 cycles at 12 nibbles).

Each run takes deskew through its wait for a frame start twice:

1. After a reset of every domain the lanes lock on a one-symbol frame 1, whose
   frame-start marker the skew loses (without idles, on the last symbol of
   frame 1 alone, which is a symbol-start symbol). Frame 2 is then taken from
   the wait.
2. Frame 3 carries a wrong INFO on one lane at symbol 1, 2 or 3 and is cut
   after four symbols. The deskew error abandons it, so frame 4 is taken from
   the wait.
3. Frame 5 follows frame 4 in lock-step.

Frames 2, 4 and 5 get two grants each (five minislots, 16-QAM), and
``llr_ready`` is held high. A run passes when every beat matches the model and
the counters show three frames stored, one abandoned, one deskew error, six
grants done and no LANE_FULL bit. With idles, eight seeds were run for each
skew from 8 to 14 nibbles, early and late, at both spacings. Without idles,
four seeds were run for the same skews, and two seeds for 11 to 13 nibbles
with two and with six demappers (``DEMAPPERS``). A seed sets the lane slips
(through ``+verilator+seed``), which lane is moved, the lane and symbol of the
wrong INFO and a delay of 0 to 20 us before the first tick, which moves the
lane and core clock phases at every symbol start.

Results
-------

The tables give the runs that passed, the words dropped at a full buffer over
those runs and the deepest write-side fill. Both spacings gave the same pass
counts at 8 to 12 nibbles, and the drops are given as 50 kHz / 25 kHz.

With idles (16 runs a skew and spacing):

=======  ==========  ==========  =============  ============
Skew     50 kHz      25 kHz      Words dropped  Deepest fill
=======  ==========  ==========  =============  ============
8, 9     16 of 16    16 of 16    0              12
10       16 of 16    16 of 16    0              13
11       16 of 16    16 of 16    0              14
12       16 of 16    16 of 16    0              15
13       0 of 16     0 of 16     21 / 36        16
14       0 of 16     0 of 16     0              15
=======  ==========  ==========  =============  ============

Without idles (8 runs a skew and spacing):

=======  ==========  ==========  =============  ============
Skew     50 kHz      25 kHz      Words dropped  Deepest fill
=======  ==========  ==========  =============  ============
8        8 of 8      8 of 8      0              10
9        8 of 8      8 of 8      0              12
10       8 of 8      8 of 8      0              13
11       8 of 8      8 of 8      0              14
12       8 of 8      8 of 8      0              15
13       2 of 8      1 of 8      0              15
14       0 of 8      0 of 8      0              12
=======  ==========  ==========  =============  ============

With two and with six demappers and no idles, 11 and 12 nibbles passed in
every run (8 a demapper count) and 13 nibbles passed in one of 8.

From 9 nibbles on, the deepest fill with idles is the skew plus three, because
the write side sees the read pointer late. The fill of 12 below that comes
from the frame-start marker of frame 1, which the wait holds until ten entries
have passed on another lane. At 13 nibbles with idles the frame start is taken
and the buffer that runs ahead fills in lock-step, so the frame is abandoned.
At 14 nibbles, and without idles mostly at 13, the held buffer reaches its
marker and thirteen entries before the last marker arrives, so every head is
dropped in the wait and no frame is stored, with no word dropped.

50 kHz, 12 nibbles without idles, lane 2 late, seed 1::

    PROBE 1847 frame start lag 11.95 0.00 0.05 0.10
    PROBE 45715 frame start lag 11.95 0.00 0.05 0.10
    PROBE 45731 stored frame 2
    PROBE 46966 deskew error, locked 1111 empty 0000 marker 1111 error 0000
    PROBE 46968 abandoned
    PROBE 50590 frame start lag 11.95 0.00 0.05 0.10
    PROBE 94458 frame start lag 11.95 0.00 0.05 0.10
    PROBE 94474 stored frame 4
    PROBE 138343 stored frame 5
    BENCH PASS
    PROBE deepest fill 2 14 14 14

50 kHz, 13 nibbles without idles, lane 2 late, seed 1. Every frame start is
held until the limit::

    PROBE 2963 frame start lag 0.00 0.05 13.10 0.15
    PROBE 2977 hold expired
    PROBE 3038 hold expired
    PROBE 46831 frame start lag 0.00 0.05 13.10 0.15
    PROBE 46846 hold expired

Before the hold limits were changed (834010a), the same sweep without idles
failed every run at 12 and 13 nibbles and passed 1 of 6 at 11 (three seeds),
with the hold expiring at the frame starts.

Commands
--------

``SKEWS="8 9 10 11 12 13 14" PARALLEL=4 sh tests/skew/run.sh`` ran the 224
simulations with idles, and ``IDLES=0 SEEDS="1 2 3 4"`` with the same skews
the 112 without. ``IDLES=0 DEMAPPERS=2`` and ``DEMAPPERS=6`` with
``SKEWS="11 12 13" SEEDS="1 2"`` ran 24 each. The sweeps are not part of CI
because of their run time.

Not checked
-----------

Skews below 8 nibbles were not run again. Only one lane was moved against the
other three, and the skew was held constant within a run. Without idles every
lane ran at lane 0's period, so the phases did not drift. The core clock ran
at its nominal period, and only the RTL was simulated.
