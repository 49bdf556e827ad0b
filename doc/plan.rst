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
The remaining 1,338 cycles or more cover the wait for the frame's grants.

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
any vertical line of the band, 64 bits at four demappers. The bus runs about
1.9 mm from the west column to the stage 2 register within cycle 2. The read
addresses travel the same way, one 9-bit word address, bank number and enable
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
reports the measured figure as ``drain_cycles``. It has not been measured yet.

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
copy. The core end of the handshake is reset by the combined crossing reset,
which is asserted asynchronously and reaches it within that window, so a cut
copy is cancelled before any frame is tagged with it.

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

The outline is derived from the specification's starting utilization of 45%
and aspect ratio of 1.4:1 (width to height), where the utilization is the
standard-cell area at the start of placement (after scan replacement, before
any buffering) over the core area that the macros leave free.

#. The macro measures 683.1 x 416.54 um (SIZE in the kit's LEF). One macro
   covers 0.28454 mm2 and ten cover 2.8454 mm2.
#. The cell area at the start of placement, after scan replacement, is
   0.5514 mm2 (the floorplan check on the first placed run; the plan's estimate
   was 0.55 mm2). At 45% it needs 0.5514 / 0.45 = 1.2253 mm2 of core free of
   macros.
#. The core is 2.8454 + 1.2223 = 4.0677 mm2, which the floorplan script lays
   out as 2,396.60 x 1,697.28 um on the site and row grid.
#. The routing margins lie outside the core, between its edge and the
   outline: 20.24 um west and east (44 sites) and 21.76 um south and north
   (eight rows). The outline is therefore 2,437.08 x 1,740.80 um, which is
   1.400:1.

The macros are rotated by 90 degrees to 417 x 683 um and stand in two rows of
five, flush with the north and south edges of the core. Their short edges
both carry pins (port 0's clk0, csb0, web0 and addr0[8:2] on one, port 1's
csb1 and addr1[6:2] on the other), and met1 to met3 are obstructed inside the
macro, so the routing margin, which has no rows and so no cells, separates
each row from the outline. Each macro's port-1 edge faces the band. Because
the rows run flush with the core's edge, no short row is left beside a macro
without taps.

#. The band between the rows is 1,697.28 - 2 x 683.1 = 331.1 um high
   (y = 704.86 to 1,035.94 um).
#. Five macros take 5 x 416.54 = 2,082.7 um of the width. The four channels
   between them are 46 um wide, which leaves 42 um of rows inside the macros'
   2 um halos, above the 40 um that the rows need for tap cells. Each row end
   (west and east of each row) is then (2,396.6 - 2,082.7 - 4 x 46) / 2 =
   64.9 um wide.

==========================  ===========================  ==========
Region                      Arithmetic                   Area (mm2)
==========================  ===========================  ==========
band                        331.1 x 2,396.6              0.7935
channels (8)                8 x 46 x 683.1               0.2514
row ends (4)                4 x 64.9 x 683.1             0.1774
free area                                                1.2223
==========================  ===========================  ==========

The band alone would hold the cells at 0.5514 / 0.7935 = 69%. Band density
must start below 60%, so the band holds at most 0.6 x 0.7935 = 0.476 mm2, and
at least 0.075 mm2 (14% of the cells) goes into the row ends and channels.

Global placement keeps out of each channel except its last 350 um at the
band, under a soft placement blockage. Left open along their whole length,
the channels filled with band logic, and nets between two channels ran
straight across the macro between them, where met1 to met4 have no capacity
(runs/place-4.rst). A net between two channel ends detours through the band by
at most 700 um. The open channel ends add 8 x 46 x 350 um = 0.129 mm2 to the
band and row ends, 1.100 mm2 in all. Legalisation and repair may still place
cells deeper in a channel, and the capture registers stay fixed there beside
their pins. place-7 measured 58.9% in the band at global placement and 0.671
mm2 of cells after repair, 61% of the open area.

The band carries the data flow from west to east. The global placement stage
gives each unit a slab of the band, with the open channel ends and row ends in
its x range, sized from the unit's cell area at 60%, in this order: the
register file in the west row end, the lane receivers and elastic buffers,
deskew and ring write, the table sets, the walker, and from x = 1,100 um the
demappers, packer and grant queue. Each read column stands at its channel's
mouth, and the third at the east row end. The placer's regions diverge on
this floorplan (GPL-0305), so the slabs steer placement by where each unit's
cells start (runs/place-16.rst). Band density is reported at floorplan and at
global placement, and the nets across each vertical line of the band are
counted at detailed placement and global route against the free horizontal
tracks that the global router gives that line with the grid in place (1,042
to 1,099 in a macro column).

The macros of each row are mirrored so that channels alternate between read
channels, which face two dout1 edges and hold the capture registers, and write
channels, which face two din0 edges. Counting from the west, channels 1 and 3
are read channels and channels 2 and 4 write channels. The west macros' din0
edges then face the west end, near the write side, and the east macros' dout1
edges face the east end, near the demappers.

============  ======  ===========================================================
Edge          Pins    Contents
============  ======  ===========================================================
west          16      lane_data0 to lane_data3, on the band's edge
east          282     grant port (66) and LLR port (216)
south         118     clocks (6), resets (6), register port (80), test (26)
============  ======  ===========================================================

On every met3 track (0.68 um) the 282 east pins would take 192 um of the band's
331 um, and on every second track 384 um. They are therefore spread beyond the
band beside the east macros, at a pitch of four met3 tracks (2.72 um) or more,
which takes at least 767 um. The south pins sit in front of channels and row
ends, with core_clk in front of channel 3, the register port, reg_clk, its
reset and scan chain 4 under the west row end, where the port's 80 nets run up
beside banks 0 and 5's write nets, and the lane clocks and resets in front of
channel 1.
Signals route on met1 to met4 and the power grid uses met4 and met5.

Clock tree
----------

The core tree must reach every flop and all twenty macro clock pins (clk0 and
clk1 of each bank) within 3.0 ns at the slow corner with OCV, with a skew of at
most 0.6 ns. The figure is shared with the decoder and the grant block, which
balance their trees to it.

core_clk enters in front of the south row's channel 3, at x = 1,450 um, the
channel nearest the clock load's centre once the demappers and packer stand at
the east end. The tree is a spine with ribs, built by hand in the clock tree
stage and finished by the tree builder only below clock gates whose registers
spread over more than 120 um.

#. A clkbuf_16 root beside the pin drives the feed up the channel and along
   the band to one clkbuf_16 at the middle of each half of the band.
#. Each half driver drives one clkbuf_16 at the middle of each quarter.
#. Each quarter driver drives the rib drivers at four rib points, one
   clkbuf_16 for the north half of the band height and one for the south
   half, 32 ribs at 150 um spacing.
#. Each rib carries its leaf cells: the RTL's clock gates (sdlclkp_4), a
   clkbuf_8 for each group of up to 24 ungated registers, a clkbuf_16 for each
   bank's capture registers with clk1 behind a clkbuf_1 beside the pin, and a
   clkbuf_16 for the clk0 pins of each write channel, or of the west row end
   for banks 0 and 5.

Every register thus sees five cells from the pin, and clkbuf_2 stages in
front of early leaves balance each leaf's latest register to the clock's
latest. The budget below takes 0.40 ns for a clkbuf_16 stage on a short net,
the Liberty's slow-corner figure at 0.1 pF and 0.3 ns of input slew, and 0.2
ns for each millimetre of feed. The measured column is the tree stage's
arrival at the end of each segment on place-16, with estimated parasitics
(runs/cts-fishbone.rst).

=========================================  ========  ===========  ============
Segment                                    Cells     Budget       Measured
=========================================  ========  ===========  ============
root and feed, 0.7 mm up the channel and   1         0.55 ns      0.79 ns
1.2 mm along the band
half driver to the quarter points          1         0.45 ns      0.72 ns
quarter driver to four rib points          1         0.45 ns      0.63 ns
rib across half the band                   1         0.45 ns      0.53 ns
leaf gate or buffer and stub               1         0.50 ns      0.45 to 1.9 ns
5% derate                                            0.12 ns      included
total                                      5         2.52 ns      4.59 ns
=========================================  ========  ===========  ============

Each clkbuf_16 stage took 0.5 to 0.8 ns, because its net runs 0.6 to 1.9 mm
with up to 16 loads. Below the ribs the clock gates of the packer and the
demappers drive 16 to 32 registers spread over more than 120 um, so the tree
builder adds buffer levels below 181 of the 205 gates, and the latest leaves
(the packer's output register and skid, 4.71 ns) set the balance for every
other leaf. The 3.0 ns limit is therefore missed at the tree stage by 1.6 ns.

Each capture register must be clocked at least 50 ps (the hold uncertainty)
ahead of its macro's clk1, because the read data changes after the next rising
edge of clk1 and the macro's Liberty has only the falling-edge arc, so hold
analysis does not see the hazard. Feeding clk1 from the far end of the capture
net gives only the wire's few tens of picoseconds, so clk1 is fed through a
clkbuf_1, about 0.10 ns at ff and 0.31 ns at ss. The clock report checks the
lead at every corner, counting from the rising edge of clk1.

The lane trees must keep a skew within 0.5 ns and stay short enough that hold
at the lane registers is met by delay on the data, never by the clock. The lane
words are held 2 ns past the clock edge at the pin. The lane registers at the
west end lie about 1.32 mm along the tree from the lane clock pins in front of
channel 1. With 0.83 ns of trunk and 0.75 ns for an ungated leaf level (a
clkbuf_16 tap driving clkbuf_8 buffers of 24 flops each) the insertion delay
is about 1.6 ns, which leaves about 0.4 ns of the 2 ns before hold needs delay
on the data.

Power grid
----------

The standard cells take their supply from met1 rails joined to met4 straps
(1.6 um every 27.14 um, vertical), which are joined to met5 straps (1.6 um
every 27.2 um, horizontal). The met5 straps are the block's supply pins. The
macros take vccd1 and vssd1 from rings on met3 and met4. Once rotated, their
met4 ring bars run horizontally along both short edges, and met5 straps are
aligned over them and joined by via4.

The static drop is limited to 3% per rail, 48 mV at 1.60 V, with each macro
counted at 5 mW (50 mW and 31 mA for ten). A met5 strap of 1.6 um across the
width has 0.0178 ohm/um (the flow's met5 figure) x 2,397 um = 42.7 ohm. Fed at both ends and loaded
evenly, its drop at the middle is I x R / 8. One strap therefore carries
0.048 x 8 / 42.5 = 9.0 mA within the limit, and the 62 straps of each net
(1,697 / 27.2) carry
about 560 mA, or 0.9 W. The macros use 6% of that. The share of the drop in
met4 and met1 and the logic power are not estimated here. The logic power
comes from the workload's activity, and the figure that counts is the
sign-off IR-drop check.

Estimates and measured figures
------------------------------

Figures measured so far come from placed runs and the first clock tree
(ss_100C_1v60 with estimated parasitics, runs place-8 and route-2). The clock,
drop and SRAM figures are still estimates.

=================================  ============  ======================================
Figure                             Planned       Measured or replaced by
=================================  ============  ======================================
cells, DEMAPPERS = 4               38,400        47,934 after synthesis (cell area
                                                 0.501 mm2, macros aside)
cell area after scan replacement   0.55 mm2      0.566 mm2
core                               2,386 x       2,396.6 x 1,697.3 um, outline 2,437.1
                                   1,705 um      x 1,740.8 um, frozen at RTL freeze
utilization at start of placement  45%           46.3%
band density                       60% or less   59.6% at global placement
trunk delay                        0.63 ns/mm    clock report after the tree
leaf delay                         1.18 to       clock report after the tree
                                   1.29 ns
insertion delay and skew           2.8 ns,       6.35 ns and 1.69 ns from the stock
                                   0.6 ns        tree builder (route-2); the clock
                                                 report after routing
lane insertion delay               1.6 ns        clock report
drain of a 4096-QAM frame          3,461 cycles  3,464 cycles (bench run test=workload)
                                   or more
static drop                        within 3%     sign-off IR-drop check
SRAM timing                        typical view  none (the kit has no other corner), so
                                                 SRAM paths stay estimates with 10% OCV
=================================  ============  ======================================

The cell count is above the planned figure while the cell area is not. ABC's
area script, used up to place-7, mapped the same RTL to 62,455 cells, and its
speed script to 47,934 cells with 1% more area and 0.14 ns less slack at
placement. The area script gives 42,831 cells with two demappers and 84,401
with six. Two demappers come nearer 38,000 cells, but cannot meet the drain
goal (4,614 cycles measured at the read side), so four is kept.
