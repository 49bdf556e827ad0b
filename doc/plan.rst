Plan
====

Raritan-DMR is the upstream OFDMA frame demapper of the cable headend
receiver. One instance serves one upstream channel of up to 12.8 MHz (256
subcarriers at 50 kHz spacing, 512 at 25 kHz). It takes equalized subcarrier
samples from the front-end die on four serial lanes, stores each OFDMA symbol
of a frame in a ring of ten SRAM banks, reads the frame back minislot by
minislot through max-log demappers, and sends each modem's 6-bit LLRs in
codeword order to the LDPC decoder. The block is flat, in sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros and about 38,000 standard cells, at
75 MHz. The targets come from the implementation specification (sections
Targets and Floorplan). Ports, framing, grants, demapping, registers and
resets are specified in the Interface document, and the module split and
internal signals in the Units document. Neither is repeated here.

Figures in this plan are of three kinds. Figures from the specification or
the kit are exact. Figures derived here by arithmetic are shown with the
arithmetic. Figures that rest on planned cell counts, on an estimate from the
Liberty tables, or on the SRAM's typical-only timing view are estimates, and
are listed under Estimates with what replaces them.

Clocks and modes
----------------

All six clocks are asynchronous to each other in functional mode.

==============  ==================================  ==========  =========  =====  ====
Clock           Source                              Functional  Shift      Setup  Hold
                                                    period      period     unc.   unc.
==============  ==================================  ==========  =========  =====  ====
core_clk        chip clock generator, shared with   13.333 ns   50 ns      0.40   0.05
                the LDPC decoder
lane_clk0..3    recovered by each lane PHY,         62.49 ns    50 ns      1.875  0.05
                16 MHz plus 100 ppm
reg_clk         control processor                   25.0 ns     50 ns      0.75   0.05
==============  ==================================  ==========  =========  =====  ====

Uncertainties are in ns. Setup uncertainty is 3% of the functional period
(1.5 ns in shift) and hold uncertainty is 50 ps. The lane period is that of
16 MHz plus 100 ppm (62.494 ns), rounded down.

There are two modes. In ``func`` the six clocks run as above with
``scan_en`` and ``test_mode`` at 0. In ``shift`` every clock pin runs at
20 MHz from the tester, ``scan_en`` and ``test_mode`` are 1, and the twelve
scan chains shift. Timing uses 5% OCV on cells and nets and 10% on the SRAMs,
whose only timing view is typical.

Units and data flow
-------------------

Data flows through the units in this order: four lane receivers (one per lane
clock), four elastic buffers into core_clk, deskew, ring write, the ring of ten
banks, and the read side (grant queue, walker, read columns, demappers and
packer). The register port sits in reg_clk and hands tables to the core. The
sizing parameter ``DEMAPPERS`` takes the values 2, 4 and 6 because a ring word
holds two samples and the walker fetches whole words. Four is planned. Two
cannot meet the drain goal, since at 4096-QAM two samples give 24 LLRs per
cycle and 9,216 samples take 4,608 cycles.

=================================  ===================  =============
Module                             Clock                Planned cells
=================================  ===================  =============
dmr_lane_rx (4)                    lane_clkN            1,600
dmr_lane_fifo (4)                  lane_clkN, core_clk  2,000
dmr_deskew                         core_clk             800
dmr_ring_write                     core_clk             2,500
dmr_ring, dmr_ring_bank (10)       core_clk             1,500
dmr_grant_queue, dmr_walker,       core_clk             6,500
dmr_read_column (3),
dmr_read_skid, dmr_tables
dmr_demap (4)                      core_clk             10,000
dmr_packer                         core_clk             8,000
dmr_regs, dmr_status_xfer          reg_clk              5,500
total                                                   38,400
=================================  ===================  =============

The cell counts are estimates. After the first synthesis ``DEMAPPERS`` is set
to the allowed value whose design comes nearest 38,000 cells, and the counts
in this table are replaced by the synthesized ones.

Symbol ring
-----------

A ring word holds two 16-bit samples of one symbol. A symbol takes one slot of
128 words at 50 kHz or 256 words at 25 kHz, and slot s lies in bank s mod 10
at word s div 10 times the slot size. With 512 words per macro the ring holds
40 slots at 50 kHz (4 per bank) and 20 at 25 kHz (2 per bank). A frame takes
K = 36 or 18 slots, which leaves 4 or 2 spare slots for the symbols of the next
frame that arrive while the stored frame drains.

The spare slots give enough time for the drain. A 50 kHz symbol of 256
samples plus its 4-nibble marker takes 260 lane clocks, 16.25 us or 1,219 core
cycles at the full lane rate (20 us at the channel's rate of 12.8 Msamples/s).
A 25 kHz symbol takes 516 lane clocks or 2,419 core cycles. The four spare
slots at 50 kHz therefore last at least 4 x 1,219 = 4,875 cycles and the two
at 25 kHz at least 2 x 2,419 = 4,838 cycles, against a drain of 3,500 cycles.
The rest covers the wait for the frame's grants. Measured at the full lane
rate, the first grant may come up to 1,421 cycles after the frame is stored at
50 kHz and 1,383 at 25 kHz with four demappers (L = 16,200), and only 271 and
233 with two, whose drain is 4,613 cycles (Interface, section Codewords and the
LLR port).

Writes use port 0 and reads port 1 of every macro. Reads and writes never meet
on one address, because a frame's slots are read only after its K-th symbol is
written, and are written again only after the frame is released.

The words that the walker reads in one cycle always lie in different banks.
For logical symbol t of pair j the walker reads physical symbol
(t + j) mod K, which lies in slot (b + (t + j) mod K) mod NS for the frame's
first slot b. Because NS (40 or 20) is a multiple of 10, the bank is
(b + (t + j) mod K) mod 10. The DEMAPPERS/2 words of a cycle are consecutive
logical symbols of one pair (a cycle does not span two pairs, because K is a
multiple of both 2 and 3). Away from the wrap of the time interleaver their banks are
consecutive and differ. At the wrap, physical symbols K - 1 and 0 fall in
banks b + K - 1 and b (mod 10), which coincide when K - 1 is a multiple of 10.
With six demappers a cycle can also hold symbols K - 2 and 0, which coincide
when K - 2 is a multiple of 10.

===========  ============  ============  ===============================
K            (K - 1) mod   (K - 2) mod   Words at the wrap
             10            10
===========  ============  ============  ===============================
36           5             4             different banks
18           7             6             different banks
11, 21, 31   0             9             one bank for two words
12, 22, 32   1             0             one bank with six demappers
===========  ============  ============  ===============================

The framing fixes K at 36 and 18, and the conflict cannot occur. A frame
of 11, 21 or 31 symbols (or 12, 22 or 32 with six demappers) would put the wrap
on one bank and is not supported. Two words of one cycle can still lie in the
same row of five banks or in the same read column, which is why every read
column has a separate select for each word position.

Read pipeline and latency
-------------------------

The pipeline stages are listed in the Units document (section Read pipeline).
A read sampled by a bank at cycle 0 reaches the output register at cycle 8,
which leaves four cycles of the 12-cycle bound. The macro returns read data
after the falling edge of clk1 and does not hold it, so a capture register
beside each macro's dout1 pins loads at every rising edge.

Read data follows the band from west to east. Three read columns, one at each
read channel's mouth (banks 0, 1, 5 and 6 at channel 1, banks 2, 3, 7 and 8 at
channel 3) and one at the east row end (banks 4 and 9), each select their own
banks' captured words at cycle 2. For each word position the column that
holds the addressed bank drives its word and the others drive zero, so the
columns' words merge by OR as the bus runs east into the stage 2 register at
the east end. At most DEMAPPERS x 16 bits of read data and their tags cross
any vertical line of the band, 64 bits at four demappers. The bus runs at
least 1.8 mm within cycle 2, from the west column at x = 812 um to the stage
2 register in the east block, whose slab starts at x = 2,644.5 um (run
place-23).
The read addresses travel the same way, one 9-bit word address, bank number and enable
per word position from the walker's cycle-0 registers, decoded into the bank
enables and addresses inside each column, so the macro still samples them at
cycle 0.

The four spare cycles are spent in the packer, and two rules keep every read
within them.

* The walker paces its reads to the port's rate of 32 LLRs per cycle. A read
  is issued only when the LLRs issued and not yet sent, together with the new read's,
  can leave at 32 per cycle within the bound. At 4096-QAM four samples bring
  48 LLRs and reads go out two cycles in three (2 x 48 = 3 x 32). At 256-QAM
  and below a read brings 32 LLRs or fewer and the walker reads every cycle.
* The packer sends a partial beat when its oldest LLR has waited four cycles
  in the beat ring. At QPSK a read brings 8 LLRs, fewer with pilots, so a full
  beat needs four or more reads, and with gaps between the reads the first
  read's LLRs would otherwise leave after the bound.
  Apart from codeword ends, partial beats occur only where the reads cannot
  fill the port, so they cost no throughput where the port is the limit.

Back-pressure stalls the pipeline. ``llr_ready`` is registered at the port, and
the stall is a registered signal, raised when the output skid or the
accumulator has no room for what is in flight. Because the packer takes the
demappers' output directly, it keeps room for the largest read while the
pipeline moves. It holds every stage from the
demapper input onward and stops read issue in the same cycle. A two-entry skid
follows the capture registers because a read that a bank has already sampled
cannot be stopped. The output also has a two-entry skid because ``llr_ready``
is registered. The latency bound holds with ``llr_ready`` high only.

A credit scheme was not chosen because of its storage. A credit returns about
10 cycles after its read issues (8 cycles to the output, one to register the
credit and one to issue again), and to run at the port's rate the packer would
need 10 x 32 = 320 LLRs of storage, against the accumulator's one beat and
remainder.

The fill-level update of the accumulator is a one-cycle loop of an add and a
compare. The wide shift into the accumulator is one rotator, kept outside the
loop. It turns the read's LLRs by a running lane pointer, so that part B of a
read that crosses a codeword end continues at the next lane in a fresh beat
without a second shifter, and the output turns each beat back to lane 0. This
replaced a six-beat ring fed by two cascaded shifters (576 and 384 bits wide,
each broadcast to every beat) and a stage-7 register, because that network
crowded the band where the packer stands (Design review, row D4). The Units
document (section Packer) describes it.

Throughput
----------

With four demappers a stored 50 kHz frame at 4096-QAM without exclusions or
pilots holds 256 x 36 = 9,216 samples, which give 9,216 x 12 = 110,592 LLRs or
3,456 full beats. The goal is 3,500 cycles from the first beat to the last
with ``llr_ready`` high, for one grant of 32 minislots with L = 16,200.

Codeword ends add partial beats. The grant gives six codewords of 16,200 LLRs
(506 full beats and one of 8 LLRs each) and a last codeword of
110,592 - 6 x 16,200 = 13,392 LLRs (418 full beats and one of 16 LLRs). That
is 6 x 507 + 419 = 3,461 beats. The port cannot finish in fewer than 3,461
cycles, and 39 cycles remain for bubbles in the walk. The testbench's workload
reports the measured figure as ``drain_cycles``.

Crossings and resets
--------------------

The crossings between clock domains are these.

==========================  =====  =================================================
Crossing                    Count  Scheme
==========================  =====  =================================================
lane write pointer to core  4      5-bit Gray pointer, two-flop synchronizer
core read pointer to lane   4      5-bit Gray pointer, two-flop synchronizer
tables to core              1      toggle handshake, data held until acknowledged
status and counters to reg  1      toggle handshake, data held until acknowledged
lane lock and full events   4      two-flop synchronizer of a level or toggle
==========================  =====  =================================================

The eight Gray buses are bounded by ``set_max_delay -ignore_clock_latency 5.0``
from the launch register to the first synchronizer flop, and the arrival
spread of the five bits of each bus must stay within 1.5 ns. The fastest
launching clock is core_clk, and a pointer changes at most once in 13.333 ns.
With every bit settled within 5 ns of its launch and within 1.5 ns of the
other bits, a receiving edge can catch at most one changing bit of a bus, and
the value it samples is either the old or the new pointer. The clock
report gives both figures for each bus.

Each domain has a separate active-low reset, asserted asynchronously and
released through two flops of that domain's clock. Every crossing is reset from
both of its domains' resets, combined and synchronized into each side, so a
reset of either domain alone clears both ends and neither end sees a
half-cleared pointer or toggle. A crossing stays idle until both sides are out
of reset. The minimum reset pulse is 1 us, which is 16 periods of the slowest
functional clock (16 x 62.49 = 999.8 ns). What a reset of each domain alone
does is given in the Interface document (section Resets).

A table hand-over meets a register-port reset in one place. The core copies
the staged tables when the request toggle arrives. A reset of the register
port that starts during the copy can clear staging bits as they are sampled,
so the copied set becomes valid and in force only three core cycles after the
copy. A register-port reset reaches the core end of the handshake through two
core_clk flops, as a synchronous cancel, so one asserted before the first
core_clk edge after the copy cancels the hand-over before the copied set is
made valid.

In ``test_mode`` the reset synchronizers are bypassed and the reset pins reach
every register directly.

Clock gating and scan
---------------------

Clock gates are instantiated in the RTL through a wrapper around
sky130_fd_sc_hd__sdlclkp, with SCE driven by ``scan_en``. They gate the
demapper and packer stages (enabled by valid data and no stall), the
elastic-buffer storage and the table registers. Each gate serves one group of
16 to 32 flops and is placed among them, which makes it a leaf of the tree (see
Clock tree for the reason). The SRAM write enables are held off while
``test_mode`` is 1.

Synthesis maps plain flops. The flow replaces them with scan flops after the
floorplan and stitches the chains by location after global placement. Each
chain stays within one clock domain, so no lockup latch is needed, and no
chain ends on the first stage of a synchronizer.

=========  ==========
Chain      Clock
=========  ==========
0 to 3     lane_clk0 to lane_clk3
4          reg_clk
5 to 11    core_clk
=========  ==========

The chain lengths follow from the flop count of each domain after synthesis
and are not fixed yet.

Floorplan
---------

The starting utilization of 45% is counted as the flow's floorplan command and
sign-off count it: the standard cells at the start of placement (after scan
replacement, before any buffering), the tap cells and the ten macros, over the
core area. The die is a 1.4:1 rectangle, width to height, with the routing
margins outside the core.

#. The macro measures 683.1 x 416.54 um (SIZE in the kit's LEF), and ten
   macros cover M = 2,845,385 um2.
#. The cells of the RTL of 6f7f8f4 cover C = 514,989 um2 after scan
   replacement (454,751 um2 before it). The outline was derived from them and
   stays fixed for later RTL.
#. A tapvpwrvgnd_1 (0.46 x 2.72 = 1.2512 um2) is inserted every 28 um along
   each row, since the taps stand 14 um apart in a checkerboard. Taps
   therefore cover 1.2512 / (28 x 2.72) = 1.643% of the core that the macros
   leave free.
#. Solving (C + M + 0.01643 (A - M)) / A = 0.45 for the core area gives
   A = (514,989 + 0.98357 x 2,845,385) / (0.45 - 0.01643), about
   7,642,600 um2.
#. The routing margins are 20.24 um west and east (44 sites) and 21.76 um
   south and north (eight rows). A die of W = 1.4 H around a core of
   (W - 40.48) x (H - 43.52) = A gives a core of about 3,281.3 x 2,329.2 um,
   which the floorplan script rounds down to 7,131 sites and 856 rows:
   3,280.26 x 2,328.32 um, or 7,637,495 um2.
#. The die is 3,320.74 x 2,371.84 um (7.876 mm2, 1.400:1). The specification's
   locked limits allow at most 7,960,000 um2, 3,340 um of width and 2,386 um
   of height.

The floorplan stage of run route-9, on the RTL of 6b2e728, measured the
result::

   cells 456737 um2 before scan, about 517075 um2 after, taps 57942 um2, macros 2845385 um2, core 7637495 um2
   starting utilization 44.8% with the macros counted, 10.8% of the core that the macros leave free

The taps come out below the derived share, because the south margin and the
north strip have no rows (see below) and the rows keep clear of the macros.
The 46,309 taps cover 57,942 um2, or 1.21% of the free core against the 1.643%
assumed, and the starting utilization is 44.8% rather than 45%. Run place-23
started at 45.0% with 62,856 taps, when the margins still had rows, and the
taps placed there stopped detailed placement (runs/place-23.rst). The macros
take 37% of the core. initialize_floorplan itself reports 43.2% (IFP-0104),
because it reads the netlist before scan replacement and counts no taps, so
the script gives the core area explicitly instead of -utilization. The
floorplan check must count the utilization in the same way and fail outside
43% to 47%.

Rows, band and channels
~~~~~~~~~~~~~~~~~~~~~~~

The ten macros are rotated by 90 degrees to 416.54 x 683.1 um and stand in two
rows of five. Their short edges both carry pins (port 0's clk0, csb0, web0 and
addr0[8:2] on one, port 1's csb1 and addr1[6:2] on the other), and met1 to met3
are obstructed inside the macro, so the edge that faces away from the band
needs a routing margin without cells. Each macro's port-1 edge faces the band.

The rows and the band stand in the southern part of the core, because the
core_clk pin is on the south edge and the tree's reach limits where the rows
may go (see Clock tree). Rows flush with the north edge would lengthen the
feed by the 317.48 um of the north strip, which takes the longest tree path
from 3,469 um to about 3,786 um, beyond the 3.5 mm that the budget allows.

#. The south row stands 18 rows (48.96 um) above the core edge, from
   y = 70.72 to 753.82 um. The strip below it is the routing margin of the
   row's outline-side pins.
#. The band is 219 rows high (595.68 um), from y = 753.82 to 1,349.50 um.
#. The north row stands from y = 1,349.50 to 2,032.60 um. The strip above it,
   317.48 um up to the core edge at 2,350.08 um, holds no logic.
#. Five macros take 5 x 416.54 = 2,082.70 um of the width. The row ends are
   set to about 300 um, and the four channels share the rest:
   (3,280.26 - 2 x 300 - 2,082.70) / 4 = 149.39 um, rounded down to 324 sites
   (149.04 um).
#. The row ends are then (3,280.26 - 2,082.70 - 4 x 149.04) / 2 = 300.70 um,
   which the script rounds to 654 sites (300.84 um) in the west and leaves
   300.56 um in the east.

The row counts of the first two steps put each macro edge with pins less than
half way into a 6.9 um gcell of the global router. In run place-23 the south
row stood 15 rows up with a band of 220 rows, and its band edge lay only
0.46 um into a gcell, so its pins fell in the gcell below, which the macro
covers and where the router has no capacity. The 126 gcells that overflowed
there and on the north row's outline side were every overflow of that run
(runs/place-23.rst). At 18 rows the south row's band edge lies 1.72 um into
its gcell.

The south margin and the north strip have no rows. The floorplan script
removes the rows below the south row and above the north row (170 of them)
before the taps are placed, because taps placed in the margins under a
placement blockage stopped detailed placement (runs/place-23.rst). Around
each macro the rows keep 8 um from its north and south edges and 2 um from
its east and west edges, and the taps take the same halo. With a 2 um halo
all round, the first row of cells above the south row stood in the gcell
that the macro's band edge crosses, where the router has no vertical
capacity, and 399 gcells along that edge overflowed (runs/route-7.rst).

The macros stand at x = 321.08, 886.66, 1,452.24, 2,017.82 and 2,583.40 um in
both rows. The channels must be at least 60 um wide, so that the pins of two
macros and a read column's capture registers fit with room to route, and at
149.04 um they are well above it. The row ends are wide because the west and
east blocks spread into them beside the band.

The band is as high as its west-east traffic needs. At detailed placement the
nets that cross any vertical line of the band must stay below 60% of the free
horizontal tracks that the global router reports on that line with the power
grid in place. The band's horizontal layers are met1 and met3, and the router
gave 1,042 to 1,099 free tracks across the first outline's 331.08 um band in a
macro column, 3.15 to 3.32 tracks per micron (runs/place-17.rst). That
outline's placements put up to about 1,050 nets across one line. At 60% these
need 1,750 tracks, or 527 to 556 um of band, and with room for repair buffers
and the clock's ribs the band is set between 550 and 650 um. A taller band
lengthens the ribs and the reach. At 595.68 um it has about 1,876 to 1,978
free tracks, so 1,050 nets take 53% to 56% of them. The global route of run
route-9 reports more room than this estimate: its worst line, at
x = 2,670.2 um, carries 933 nets against a capacity of 3,046 (30.6%)
(runs/route-9.rst).

==========================  =================================  ==========
Region                      Arithmetic                         Area (mm2)
==========================  =================================  ==========
band                        595.68 x 3,280.26                  1.954
channels (8)                8 x 149.04 x 683.1                 0.814
row ends (4)                2 x (300.84 + 300.56) x 683.1      0.822
south margin, no rows       48.96 x 3,280.26                   0.161
north strip, no rows        317.48 x 3,280.26                  1.041
free of macros                                                 4.792
==========================  =================================  ==========

Global placement keeps out of each channel except its last 350 um at the band,
under a soft placement blockage. Left open along their whole length, the
channels filled with band logic, and nets between two channels ran straight
across the macro between them, where met1 to met4 have no capacity
(runs/place-4.rst). A net between two channel ends detours through the band by
at most 700 um. The open channel ends add 8 x 149.04 x 350 um = 0.417 mm2, so
the band, the open channel ends and the row ends give 3.193 mm2 for 0.517 mm2
of cells. Placement density is therefore set so that the units stay compact
rather than spread over the free core. Legalisation and repair may still place
cells deeper in a channel, and the capture registers stay fixed there beside
their pins.

Global placement aims at a density of 0.50, and every cell keeps one site free
on each side when it is legalised. At a target of 0.60 without padding, the
timing repair's buffers and legalisation left 800 bins of 20 um at 60% to
100%, and detailed routing still had 35,282 faults after its third iteration,
almost all of them at cell pins (runs/route-8.rst). With padding and the lower
target, run route-9 placed the band at 25.5% density, and its detailed routing
fell from 46,896 faults after the first iteration to 992 after the thirteenth
(runs/route-9.rst).

Units and blocks
~~~~~~~~~~~~~~~~

The band carries the data flow from west to east. The west block holds the
register file, the lane receivers and elastic buffers, deskew and ring write,
with the table sets and the walker just east of them, in the band's west end
and the west row ends. The east block holds the demappers, the packer, the
grant queue and the output stage, in the band's east end and the east row ends
next to it, beside the LLR and grant pins. Only the read columns and the read
bus stand between the two blocks. Each unit is sized from its cell area at no
more than 60% density. In run place-23 the east block's slab ran from
x = 2,644.5 um to the core's east edge for its 28,348 cells.

The global placement stage gives each unit a slab of the band, with the open
channel ends and row ends in its x range. The placer's regions diverged on
the first outline (GPL-0305), so the slabs steer placement by where each
unit's cells start (runs/place-16.rst). Two read columns stand at their
channels' mouths, and the third at the east row end. The nets across each vertical line
of the band are counted at detailed placement and global route against the
free horizontal tracks that the global router gives that line with the grid in
place. Detailed routing starts only after a global route without overflow.

The macros of each row are mirrored so that channels alternate between read
channels, which face two dout1 edges and hold the capture registers, and write
channels, which face two din0 edges. Counting from the west, channels 1 and 3
are read channels and channels 2 and 4 write channels. The west macros' din0
edges then face the west end, near the write side, and the east macros' dout1
edges face the east end, near the demappers.

==========  =====================  ==========================
Channel     x (um)                 Kind
==========  =====================  ==========================
1           737.62 to 886.66       read, banks 0, 1, 5 and 6
2           1,303.20 to 1,452.24   write
3           1,868.78 to 2,017.82   read, banks 2, 3, 7 and 8
4           2,434.36 to 2,583.40   write
==========  =====================  ==========================

Pins
~~~~

============  ======  ===========================================================
Edge          Pins    Contents
============  ======  ===========================================================
west          16      lane_data0 to lane_data3, on the band's edge
east          282     grant port (66) and LLR port (216), over the band's height
south         118     clocks (6), resets (6), register port (80), test (26)
============  ======  ===========================================================

The lane data pins sit at the middle of the band's west edge, 6.8 um apart.
The 282 grant and LLR pins are spread over the band's height on the east edge,
at three met3 tracks (2.04 um, the most that fits 282 pins in 595.68 um), so
they take 281 x 2.04 = 573 um around the band's middle. The output register
groups then stay compact beside them.

The register port and every clock pin are on the south edge. The register
port (80 pins at 0.69 um) sits under the west row end, centred 35% of the way
across it, and its nets run up the row end to the register file. reg_clk, its
reset and scan chain 4 sit just east of the port, and the lane clocks, their
resets and scan chains 0 to 3 near the row end's east side, so that all of
them reach the west block without entering a channel. core_clk, rst_core_n,
scan_en, test_mode and scan chains 5 to 11 sit in front of the south channel
chosen for core_clk. Signals route on met1 to met4 and the power grid uses
met4 and met5.

The core_clk pin is placed at the point of a south channel, within 50 um of
the channel's middle, that gives the shortest longest tree path. The path is
measured as flow/clock_reach.tcl does: from the pin up its channel to the
band's middle (y = 1,051.66 um), along the band, and across to the target,
around the nearer end of a macro for a pin on the macro's outline side. The
targets are the twenty macro clock pins, the capture registers (fixed at
floorplan) and the band's four corners at the core's west and east edges,
which stand for the registers of the two blocks. The pins stage of run
route-9 gave the best path of each channel:

=========  ==================  ===================
Channel    Centre x (um)       Longest path (um)
=========  ==================  ===================
1          812.14              4,035
2          1,377.72            3,469
3          1,943.30            3,563
4          2,508.88            4,128
=========  ==================  ===================

core_clk therefore enters channel 2 at x = 1,427.84 um, 50 um east of its
middle, with a longest path of 3,469 um. At the channel's middle the capture
registers beside bank 9 lay 3,519 um away (run route-8), beyond the 3.5 mm
reach for which the budget below is set. The floorplan check
(scripts/check_floorplan.tcl) measures the same path to every core_clk clock
pin of the placed design, registers and macro pins alike, reports the longest
as core_clk_reach and fails beyond 3.5 mm. The east and west blocks keep their
core_clk registers within that reach.

First outline
~~~~~~~~~~~~~

Release 1.0 was built in a first outline, derived by another count: the cells
alone over the core area that the macros leave free, at 45%. The first
synthesis gave 0.5514 mm2 of cells after scan replacement, which at 45% needed
1.2253 mm2 free of macros, a core of 2,396.60 x 1,697.28 um (4.068 mm2, 70% of
it under macros) and a die of 2,437.08 x 1,740.80 um. The macro rows stood
flush with the north and south core edges, the band was 331.08 um high, the
channels 46 um wide and the row ends 64.9 um, and core_clk entered in front of
channel 3 at x = 1,450 um.

By the first count rtl-3's 514,989 um2 of cells filled 42.1% of the free
core. By the count above the same cells, 15,107 taps (18,902 um2) and the
macros filled (514,989 + 18,902 + 2,845,385) / 4,067,701 = 83.1% of the core
at the start of placement, and sign-off's record of eco-9s (639,702 um2 of
cells with the macros) gives 85.7% at the end.

=================================  ==========================  =============
Count                              First outline               New outline
=================================  ==========================  =============
cells over the core free of        42.1% (rtl-3)               10.8%
macros                                                         (route-9)
cells, taps and macros over the    83.1% at the start of       44.8%
core                               placement, 85.7% at         (route-9)
                                   sign-off (eco-9s)
=================================  ==========================  =============

The first outline did not route on met1 to met4. Every recorded attempt left
between 45,838 (rtl-1) and 128,000 (place-18) of global overflow, among them
route-5 (73,314), route-6 (61,372), place-17 to place-22 and rtl-3 (49,022).
On route-6 the router had 74.56% of its resources in use over the whole die,
and 87% of the overflow lay over the macros (runs/route-6.rst). Across the
331 um band met3 has 487 tracks, and 745 to 1,053 placed nets crossed each
line sampled from x = 1,200 to 2,100 um, most of them the east units' own
nets (runs/place-17.rst). No placement in that outline removed it. Timing,
clock, DRC, LVS and antenna misses followed from the detours, and three
outlines at 45% by the first count (place-19, place-21, place-22) made the
core smaller and routed worse. runs/first-outline.rst keeps the outline's
record. The outline was therefore derived again by the count that the flow and
sign-off use, with the RTL unchanged. Release 1.0 stays the record of the
first outline.

Clock tree
----------

The core tree must reach every flop and all twenty macro clock pins (clk0 and
clk1 of each bank) within 3.0 ns at the slow corner with OCV, with a skew of at
most 0.6 ns. The figure is shared with the decoder and the grant block, which
balance their trees to it.

The tree is a fishbone. core_clk enters channel 2 at x = 1,427.84 um, where a
clkbuf_16 just inside the core drives a feed up that channel, about 1.05 mm,
to two feed buffers at the band's middle, one for the spine west of the
channel and one for the spine east of it. Each feed buffer drives the spine
drivers of its side, one at the middle of each quarter of the band, and each
spine driver drives four rib points. At a rib point one rib buffer serves the
north half of the band and one the south half, so each rib crosses one half of
the band's height (298 um), and every register sees five cells from the pin.
Leaf clock gates (sdlclkp_4) hang directly on the ribs, and an ungated
register group takes a clock buffer in place of the gate, so every flop sees
one cell between rib and clock pin. Each bank's capture registers have a leaf
buffer of their own, and clk0 is reached by one branch up each write channel,
or up the west row end for banks 0 and 5.

Stage lengths come from the slow-corner Liberty and the platform's wire RC. A
clkbuf_16 on a short net is mostly its own delay, so the feed and the spine
run at about 0.8 to 1.0 mm a stage, about 0.47 ns each with about 0.26 ns of
output slew. The feed, spine and rib nets carry a non-default rule of double
width and spacing on met3 and met4, the clock's routing layers. On the first
outline the router dropped such rules under overflow (runs/route-6.rst), and
the global route stage now stops on any overflow. The registers of every clock
gate are placed within about 80 um of it, and groups are held near 16 flops
where the gate's delay would exceed its budget, so no buffer level stands
below a gate. The delay that brings near sinks to the mean is added by
equal-delay spine branches, never below the leaves.

The budget at ss_100C_1v60 with the 5% late derate is compared per segment
with the tree stage's figures.

=========================================  ============  ========  ========
Segment                                    Length        Budget    route-7
=========================================  ============  ========  ========
feed from the pin up channel 2 to the      about 1.05    0.55 ns   0.650 ns
band's middle                              mm
spine along the band, then rib or branch   about 2.45    1.25 ns   2.296 ns
to the farthest clock pin                  mm
leaf gate (sdlclkp_4 on 16 to 32 flops)                  0.70 ns   1.256 ns
or leaf buffer
stub to the clock pin                                    0.05 ns   0.008 ns
farthest pin                               about 3.5 mm  2.55 ns   4.210 ns
=========================================  ============  ========  ========

The farthest-pin list includes each bank's clk1 behind its lead cell. The
target at the tree stage is about 2.5 ns to the latest pin, which leaves about
0.45 ns of the 3.0 ns limit for routing. Skew is budgeted as at most 0.4 ns of
nominal imbalance plus the 5% derate on the unshared part of each path, within
0.6 ns.

The tree stage has not met this budget. On estimated parasitics at ss it
reached the latest core_clk register at about 4.1 ns (4.196 ns on place-23
with two feeds, 4.210 ns on route-7 and 4.082 ns on route-8). The route-7
column splits that run's latest path, to a packer register, at the outputs of
the root buffer, the rib buffer and the last buffer below the gate
(runs/route-7.rst). Its feed, spine and rib stages took 0.70 to 0.87 ns each
rather than 0.47 ns, and the leaf took 1.26 ns, because the gate's registers
were spread out and the tree builder put two buffer levels below it. On
route-7, 160 of the 205 clock gates had registers spread over more than
120 um, since global placement does not place each gate's registers together
(runs/route-8.rst). The tree remains open.

The tree of the first outline reached 4.59 ns at the tree stage
(runs/cts-fishbone.rst). Its clkbuf_16 stages on met3 drove nets of 0.6 to
1.9 mm with up to 16 loads and took 0.5 to 0.8 ns each, and gated register
groups spread over more than 120 um needed buffer levels below 181 of the 205
gates. The stage lengths and the 80 um rule above answer those two causes.

Each capture register must be clocked at least 50 ps (the hold uncertainty)
ahead of its macro's clk1, because the read data changes after the next rising
edge of clk1 and the macro's Liberty has only the falling-edge arc, so hold
analysis does not see the hazard. Feeding clk1 from the far end of the capture
net gives only the wire's few tens of picoseconds, so clk1 is fed through a
clkbuf_1, about 0.10 ns at ff and 0.31 ns at ss. The clock report checks the
lead at every corner, counting from the rising edge of clk1.

The lane trees must keep a skew within 0.5 ns and stay short enough that hold
at the lane registers is met by delay on the data, never by the clock. The lane
words are held 2 ns past the clock edge at the pin. The lane clock pins sit
under the west row end, and the lane registers in the west block lie about
0.9 to 1.4 mm along the tree from them. With one or two stages of about
0.47 ns and about 0.75 ns for an ungated leaf level, the insertion delay is
about 1.2 to 1.7 ns (an estimate), which leaves at least 0.3 ns of the 2 ns
before hold needs delay on the data. The register file sits beside its pins,
so reg_clk's tree stays local.

Power grid
----------

The standard cells take their supply from met1 rails joined to met4 straps
(1.6 um every 27.14 um, vertical), which are joined to met5 straps (1.6 um
every 27.2 um across the band, horizontal, and four over the macros' ring
bars, one along each edge of the two rows). The met5 straps are the block's
supply pins. The macros take vccd1 and vssd1 from rings on met3 and met4. Once
rotated, their met4 ring bars run horizontally along both short edges, and
met5 straps are aligned over them and joined by via4.

The core's met4 straps keep 5 um from the macros, a halo on the macro grid.
No offset of the 27.14 um pitch keeps every strap more than 2.2 um from all
ten macro edges, and on run route-9 three straps ran 0.8 to 2.0 um beside the
met4 pins of banks 0, 3 and 4 and their twins in the south row. The halo cuts
those three straps to the band's height. The about 1,000 met4 faults that
detailed routing kept on route-9 were first put down to those straps, but
route-10 kept them with the halo in place, and its report puts them at the
macros' own pin edges (runs/route-10.rst).

The static drop is limited to 3% per rail, 48 mV at 1.60 V, with each macro
counted at 5 mW (50 mW and 31 mA for ten). A met5 strap of 1.6 um across the
core has 0.0178 ohm/um (the flow's met5 figure) x 3,280 um = 58.4 ohm. Fed at
both ends and loaded evenly, its drop at the middle is I x R / 8. One strap
therefore carries 0.048 x 8 / 58.4 = 6.6 mA within the limit, and the band's
21 straps of each net ((595.68 - 20) / 27.2, rounded down) carry about
138 mA, or 0.22 W, before the straps over the ring bars are counted. The
macros use 23% of that. The share of the drop in met4 and met1 and the logic
power are not estimated here. The logic power comes from the workload's
activity, and the figure that counts is the sign-off IR-drop check.

Estimates and measured figures
------------------------------

Figures measured so far come from placed runs and the first clock tree of the
first outline (ss_100C_1v60 with estimated parasitics, runs place-8 and
route-2), from rtl-3 and eco-9s, and in the present outline from run
place-23 and from runs route-7 to route-9, which reached detailed routing
without finishing it. The clock, drop and SRAM figures are still estimates.

=================================  ===============  ======================================
Figure                             Planned          Measured or replaced by
=================================  ===============  ======================================
cells, DEMAPPERS = 4               38,400           47,934 after the first synthesis
                                                    (cell area 0.501 mm2, macros aside),
                                                    40,448 for the RTL of 6f7f8f4 (rtl-3),
                                                    40,817 for that of 6b2e728 (route-9)
cell area after scan replacement   0.55 mm2         0.515 mm2 (run place-23), 0.517 mm2
                                                    for the RTL of 6b2e728 (run route-9)
core                               about 3,281 x    3,280.26 x 2,328.32 um, die 3,320.74
                                   2,329 um         x 2,371.84 um (runs place-23, route-9)
utilization at start of placement  45%              44.8% (run route-9)
east block density                 60% or less      after global placement in run
                                                    place-23, 34.4% of its 28,348 cells
                                                    inside its slab, at 31.6%; global
                                                    placement now aims at 0.50
nets across a band line            below 60% of     933 against a capacity of 3,046
                                   free tracks      (30.6%) at the global route of run
                                                    route-9
core_clk reach                     3.5 mm           3,469 um at the pins stage (run
                                                    route-9)
feed and spine stage               0.47 ns per      0.70 to 0.87 ns (run route-7)
                                   0.8 to 1.0 mm
leaf delay                         0.70 ns          1.26 ns with two buffer levels below
                                                    the gate (run route-7)
insertion delay and skew           about 2.5 ns at  about 4.1 ns at the tree stage (4.082
                                   the tree stage,  ns on route-8); 6.805 ns and 2.002 ns
                                   0.6 ns           routed in the first outline (eco-9s);
                                                    the clock report after routing
lane insertion delay               1.2 to 1.7 ns    clock report
drain of a 4096-QAM frame          3,461 cycles     3,464 cycles (bench run test=workload)
                                   or more
static drop                        within 3%        sign-off IR-drop check
SRAM timing                        typical view     none (the kit has no other corner), so
                                                    SRAM paths stay estimates with 10% OCV
=================================  ===============  ======================================

The cell count is above the planned figure while the cell area is not. ABC's
area script, used up to place-7, mapped the same RTL to 62,455 cells, and its
speed script to 47,934 cells with 1% more area and 0.14 ns less slack at
placement. The area script gives 42,831 cells with two demappers and 84,401
with six. Two demappers come nearer 38,000 cells, but cannot meet the drain
goal (4,614 cycles measured at the read side), so four is kept.
