throughput: drain and grant wait at two, four and six demappers
================================================================

These runs measure the RTL as it stands at 6afa94c. They give the drain of one
frame at two, four and six demappers, and for each value of ``DEMAPPERS`` the
longest wait between the store of a frame and its grant that still keeps the
next frame when frames follow back to back at the full lane rate.

Setup
-----

``tests/throughput/run.sh`` compiles the full-chip testbench with Verilator
once for each value of ``DEMAPPERS``. Verilator sets parameters only on the top
module, so ``tests/throughput/build.sh`` compiles a copy of the testbench in
the build folder whose instance of the design carries the value. The top
module ``throughput_top`` holds the testbench and a probe. The probe sends each
frame's grant a set number of core cycles after the frame is stored and logs
the store, the grant, the release and the symbol start that needs the frame's
slots. ``tests/throughput/cases.py`` writes the cases through the reference
model, which checks every beat and the counters at the end.

Every frame has the shape of the Throughput bound: 4096-QAM (m = 6, scale 37),
no exclusions and no pilots, served by one grant of all 32 minislots with its
last bit set, and ``llr_ready`` held high. Runs were made at 50 kHz (36 symbols
of 256 subcarriers) and at 25 kHz (18 symbols of 512), with L = 16,200 and
L = 1,120. Four frames follow back to back in each run. Lane 3, the slowest of
the testbench's four lanes, runs at 62.493 ns, about 100 ppm above 16 MHz. A
symbol tick comes every 16,249 ns at 50 kHz (1,218.7 core cycles), within
0.7 ns of 260 clocks of a lane at 16 MHz + 100 ppm. At 25 kHz the tick is
32,247 ns and lane 3 sends its 516-clock symbols back to back. A frame then
takes 43,871 core cycles at 50 kHz and 43,532 at 25 kHz.

The wait W counts core cycles from the cycle in which ``ev_frame_stored`` is
high, which presents the frame's last ring word to its macro, to the first
cycle in which the frame's grant is on ``grant_valid``. W = 1 is the earliest
grant. A run passes when every beat matches the model and the counters show
four frames stored, four grants done and nothing lost. The testbench's
3,500-cycle drain check fails at two and six demappers, and only those errors
are ignored there.

Eight seeds were run for each combination. A seed sets the testbench's lane
slips (through ``+verilator+seed``) and delays the first symbol tick by 0 to
20 us, which moves the lane and core clock phases at every symbol start. A run
at W = 1 gives the smallest margin m between a release and the symbol start
that needs the frame's slots. The script then runs W = m and W = m + 1 and
bisects if either result disagrees. In all 96 searches W = m passed and
W = m + 1 overflowed the next frame, so no bisection was needed.

Drain
-----

The testbench counts core cycles from the first beat of the grant to its last.
``tests/latency/run.sh`` measures the read side alone on its own frame of the
same shape and counts both end cycles, so its figure is one higher.

==========  ====================  ====================  ====================
DEMAPPERS   L = 16,200            L = 1,120             Read side alone
                                                        (16,200 / 1,120)
==========  ====================  ====================  ====================
2           4,613                 4,704                 4,614 / 4,705
4           3,464                 3,489                 3,465 / 3,490
6           3,590                 3,718                 3,591 / 3,719
==========  ====================  ====================  ====================

The drain is the same at 25 kHz.

Longest wait
------------

The table gives the longest passing wait in core cycles, the worst of eight
seeds. At 50 kHz every seed gave the same figure, and at 25 kHz the range
over the seeds is given in parentheses. Two demappers keep the full lane rate
as well, with far less room for the wait.

==========  ==========  ==========  ======================  ======================
DEMAPPERS   50 kHz      50 kHz      25 kHz                  25 kHz
            L = 16,200  L = 1,120   L = 16,200              L = 1,120
==========  ==========  ==========  ======================  ======================
2           271         179         233 (233 to 235)        141 (141 to 143)
4           1,421       1,396       1,383 (1,383 to 1,385)  1,358 (1,358 to 1,360)
6           1,296       1,168       1,258 (1,258 to 1,260)  1,130 (1,130 to 1,132)
==========  ==========  ==========  ======================  ======================

The frame's slots are free once the read side releases it. The release trails
the grant by the drain plus 4 to 7 cycles. The symbol start that needs the
slots (the fifth of the next frame at 50 kHz, the third at 25 kHz) came 4,891
to 4,893 cycles after the store at 50 kHz and 4,853 to 4,856 cycles at 25 kHz.
The longest wait is the shortest of these windows less the span from grant to
release and one cycle. One cycle more overflows the next frame.

Six demappers, 50 kHz, L = 1,120, seed 1, at W = 1,168 and W = 1,169::

    PROBE 132435 stored frame 2
    PROBE 133603 grant valid, 1168 cycles after the store
    PROBE 137325 release
    PROBE 137326 symbol past the spare slots, 1 cycles after the release

    PROBE 132435 stored frame 2
    PROBE 133604 grant valid, 1169 cycles after the store
    PROBE 137326 release
    PROBE 137326 symbol past the spare slots, 0 cycles after the release
    PROBE 137327 overflow
    ERROR 6813312.500 ns: register 040 read 00000003, expected 00000004 under mask 0000ffff
    ERROR 6813437.500 ns: register 041 read 00000001, expected 00000000 under mask 0000ffff
    ERROR 6814187.500 ns: register 047 read 00000003, expected 00000004 under mask 0000ffff

Commands
--------

``sh tests/throughput/run.sh`` ran the 288 simulations, three at a time, in
14 min 39 s. ``JOBS=2 sh tests/latency/run.sh`` gave the read-side column
(51 of 51 pass) in 1 min 12 s. The sweep is not part of CI because of its run
time.

Not checked
-----------

Only the frame shape above was run. Exclusions, pilots, lower orders, several
grants per frame, ``llr_ready`` low at times and a spacing change between
frames were not. Lanes 0 to 2 run faster than lane 3, because the testbench
spaces its lanes 60 ppm apart, and lane 0 is 288 ppm above 16 MHz. They idle
between symbols, so the symbol rate follows lane 3. The core clock ran at its
nominal period, and only the RTL was simulated. Each seed gives three frame
transitions, so the table rests on 24 transitions per combination.
