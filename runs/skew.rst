skew: lane skew absorbed by deskew
==================================

These runs measure the largest skew between lanes, in nibbles, that the
elastic buffers and deskew absorb with every later frame stored and served.
Deskew absorbs 12 nibbles at both spacings in every run. At 13 nibbles every
run fails with LANE_FULL and loses frames.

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

Each run takes deskew through its wait for a frame start twice:

1. After a reset of every domain the lanes lock on a one-symbol frame 1, whose
   frame-start marker the skew loses. Frame 2 is then taken from the wait.
2. Frame 3 carries a wrong INFO on one lane at symbol 1, 2 or 3 and is cut
   after four symbols. The deskew error abandons it, so frame 4 is taken from
   the wait.
3. Frame 5 follows frame 4 in lock-step.

Frames 2, 4 and 5 get two grants each (five minislots, 16-QAM), and
``llr_ready`` is held high. A run passes when every beat matches the model and
the counters show three frames stored, one abandoned, one deskew error, six
grants done and no LANE_FULL bit. Eight seeds were run for each skew from 4 to
16 nibbles, early and late, at both spacings. A seed sets the lane slips
(through ``+verilator+seed``), which lane is moved, the lane and symbol of the
wrong INFO and a delay of 0 to 20 us before the first tick, which moves the
lane and core clock phases at every symbol start.

Results
-------

The table gives the runs that passed out of 16 (eight early and eight late),
the words dropped at a full buffer over those runs and the deepest write-side
fill. Both spacings gave the same pass counts and fills, and the drops are
given as 50 kHz / 25 kHz.

=======  ==========  ==========  =============  ============
Skew     50 kHz      25 kHz      Words dropped  Deepest fill
=======  ==========  ==========  =============  ============
4 to 7   16 of 16    16 of 16    0              10
8        16 of 16    16 of 16    0              11
9        16 of 16    16 of 16    0              12
10       16 of 16    16 of 16    0              13
11       16 of 16    16 of 16    0              14
12       16 of 16    16 of 16    0              15
13       0 of 16     0 of 16     70 / 68        16
14       0 of 16     0 of 16     143 / 142      16
15       0 of 16     0 of 16     270 / 265      16
16       0 of 16     0 of 16     404 / 397      16
=======  ==========  ==========  =============  ============

From 8 nibbles on, the deepest fill is the skew plus three, because the write
side sees the read pointer late. Below that the fill of 10 comes from the
frame-start marker of frame 1, which the hold keeps for eight entries before
it is dropped. The wait and lock-step have the same limit, as the Deskew
section of the Interface document states, because idles are not written and a
lagging lane discards nothing before its marker.

Every failing run dropped words on the buffers that run ahead (the early lane,
or the three lanes that are not late). The next entry on that lane carries
the error flag, so the step is a deskew error and the frame is abandoned. The
failure then repeats in the first symbols of every later frame. At 13 nibbles,
14 of the 16 runs at each spacing stored no frame. One early run stored only
frame 4 and one late run stored only frame 2, in both cases because the phases
drift during a frame. Every run from 14 nibbles on stored no frame.

50 kHz, 12 nibbles, lane 0 late, seed 1::

    PROBE 56876 stored frame 2
    PROBE 58674 deskew error, locked 1111 empty 0000 marker 1111 error 0000
    PROBE 116872 stored frame 4
    PROBE 170869 stored frame 5
    BENCH PASS
    PROBE deepest fill 9 15 15 15

50 kHz, 13 nibbles, lane 2 late, seed 1. Frame 2 is taken from the wait, and
lane 0 fills 15 symbols into frame 4::

    PROBE 57179 stored frame 2
    PROBE 60477 deskew error, locked 1111 empty 0000 marker 1111 error 0000
    PROBE 83051 lane 0 full
    PROBE 83118 deskew error, locked 1111 empty 0000 marker 0000 error 0001
    PROBE 117483 lane 1 full
    PROBE 117551 deskew error, locked 1111 empty 0000 marker 0000 error 0010
    ERROR 2791712.500 ns: register 002 read 0000300a, expected 00000002 under mask 0000ffff
    BENCH FAIL LLRs missing: stopped at row 360 of 1080 (grant 2, modem 5e4, LLR 0)

Commands
--------

``sh tests/skew/run.sh`` ran the 416 simulations, three at a time, in 16 min
44 s. The sweep is not part of CI because of its run time.

Not checked
-----------

Skews below 4 nibbles were not run, because the case expects frame 1 to be
lost and a run at 0 nibbles takes it. Only one lane was moved against the
other three, and the skew was held constant. The hold limit, which drops a
frame start only where fewer idles than the skew precede it, was not reached
because every symbol had its full idles. The core clock ran at its nominal
period, the lane clocks had the testbench's fixed spread, and only the RTL was
simulated.
