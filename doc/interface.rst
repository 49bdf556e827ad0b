Interface
=========

Raritan-DMR receives equalized subcarrier samples of one upstream OFDMA channel
on four lanes, stores each frame in a ring of ten SRAM banks, and reads it back
minislot by minislot through max-log demappers into a codeword packer. This
document gives what is seen at the ports and registers, with enough detail to
verify the block from it. The bit-exact reference is ``model/dmr_model.py``.

Ports
-----

=================  ===  =====  ==========  ==============================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  ==============================================
lane_clk0..3       in   1                  recovered lane clocks, 16 MHz nominal
lane_data0..3      in   4      lane_clkN   lane words, sampled on the rising edge
rst_lane0_n..3_n   in   1      async       lane resets, active low
core_clk           in   1                  core clock, 75 MHz
rst_core_n         in   1      async       core reset, active low
grant_valid        in   1      core_clk    grant word is valid
grant_data         in   64     core_clk    grant word
grant_ready        out  1      core_clk    the grant queue can take a word
llr_valid          out  1      core_clk    LLR beat is valid
llr_data           out  192    core_clk    32 LLRs of 6 bits, LLR k in bits 6k+5:6k
llr_count          out  6      core_clk    number of valid LLRs in the beat, 1 to 32
llr_modem          out  14     core_clk    owner of the grant that the beat belongs to
llr_cw_first       out  1      core_clk    first beat of a codeword
llr_cw_last        out  1      core_clk    last beat of a codeword
llr_ready          in   1      core_clk    the decoder takes the beat
reg_clk            in   1                  register port clock, 40 MHz
rst_reg_n          in   1      async       register port reset, active low
cfg_req            in   1      reg_clk     access request
cfg_write          in   1      reg_clk     1 for a write, 0 for a read
cfg_addr           in   12     reg_clk     word address
cfg_wdata          in   32     reg_clk     write data
cfg_ack            out  1      reg_clk     access done, one cycle
cfg_rdata          out  32     reg_clk     read data, valid with cfg_ack
cfg_irq            out  1      reg_clk     interrupt, level
scan_en            in   1                  scan shift enable
test_mode          in   1                  test mode
scan_in            in   12     chain       scan chain inputs
scan_out           out  12     chain       scan chain outputs, tied low in the RTL
=================  ===  =====  ==========  ==============================================

The grant and LLR ports follow the valid/ready rule: a word moves at a rising
edge of core_clk where valid and ready are both high. Once llr_valid is
asserted, the beat and its tags stay unchanged until it moves. Bits of
llr_data at and above LLR llr_count are zero. In functional use scan_en and
test_mode are 0.

Lanes
-----

Each lane carries one nibble of every sample: lane 0 carries I[7:4], lane 1
I[3:0], lane 2 Q[7:4] and lane 3 Q[3:0], where I and Q are two's complement
bytes. The PHY word arrives without word alignment. The serial order puts
bit 3 of a PHY word first. The receiver joins the previous and the current PHY
word into an 8-bit window {previous, current} and takes the nibble at one of
four slip positions s = 0 to 3 as window[7-s:4-s].

Per symbol a lane carries a marker, the symbol's samples, and idle nibbles up
to the next marker. The four lanes carry the same markers and idles.

=========  ===========  ================================================
Nibble     Value        Meaning
=========  ===========  ================================================
SYNC0      0xE          first nibble of a marker
SYNC1      0x4          second nibble
TYPE       see below    marker type and subcarrier spacing
INFO       0 to 15      frame number
sample     any          N nibbles, one per subcarrier, in subcarrier order
idle       0x0          fills the gap to the next marker
=========  ===========  ================================================

TYPE bit 0 marks a symbol start and bit 1 a frame start, exactly one of them
set. Bit 2 gives the spacing of the symbol (0 for 50 kHz, where N = 256; 1 for
25 kHz, where N = 512). Bit 3 is 0. The valid TYPE values are therefore 0x1,
0x2, 0x5 and 0x6. A frame is a frame-start symbol followed by K - 1 symbol-start
symbols, with K = 36 at 50 kHz and K = 18 at 25 kHz. INFO carries the frame
number in every marker of the frame.

Example. The start of frame 9 at 50 kHz, with sample 0 equal to I = 0x5A,
Q = 0xC3, is sent as the nibbles below, followed by 255 more sample nibbles and
any number of idles.

======  =====  =====  =====  =====  =====
Lane    SYNC0  SYNC1  TYPE   INFO   s0
======  =====  =====  =====  =====  =====
0       E      4      2      9      5
1       E      4      2      9      A
2       E      4      2      9      C
3       E      4      2      9      3
======  =====  =====  =====  =====  =====

**Lock.** An unlocked lane searches all four slip positions for three
consecutive nibbles SYNC0, SYNC1 and a valid TYPE. On a match it locks to that
slip position, takes the next nibble as INFO and then the symbol's N samples.
A locked lane then expects idles or SYNC0. Any other nibble, or a SYNC1 or
TYPE nibble that does not match, is a loss of lock: the lane returns to the
search and sets its LANE_LOSS sticky bit. A false lock inside sample data is
lost at the next marker check, unless it falls at the lane's true slip
position and its N samples end in the idles before a marker. The lane then
stays locked, and deskew discards the false marker and the nibbles after it.

**Elastic buffer.** Each lane writes markers (one entry each) and sample
nibbles into a 16-entry buffer that the core reads. Idles are not written.
When the buffer is full the word is dropped, the lane's LANE_FULL sticky bit is
set and the next written entry carries an error flag.

Deskew
------

Deskew reads the four buffers in lock-step and rebuilds 16-bit samples. After
reset, and after every error, it waits for a frame start: it discards each
lane's entries up to a frame-start marker, and when all four lanes present one
it checks that TYPE and INFO are equal on all lanes (otherwise all four are
discarded and the wait goes on). In normal operation it takes one entry from
each lane when all four have one. The step is an error when the four entries
are not all samples or all markers, when the markers differ in TYPE or INFO,
or when an entry carries the error flag. An error, the loss of lock on any
lane, or a lane in reset abandons the frame being written, adds one to
DESKEW_ERRORS and returns deskew to the wait for a frame start. While deskew
waits, nothing is counted, and every buffer is flushed as long as any lane is
unlocked.

In the wait, a lane that presents a frame-start marker is held while the other
lanes catch up. The hold ends, and the head of every lane is discarded, at the
first of two limits: the tenth entry discarded on the lowest-numbered lane
without a frame-start marker at its head, or a held buffer that shows its
marker and thirteen entries behind it. The three header nibbles ahead of INFO
write no entry, so a lane 12 nibbles late discards at most nine entries before
its own marker, and a lane 12 nibbles ahead has written twelve entries behind
its marker when the last marker is written. Every frame start whose markers
arrive within the skew below is therefore taken, whatever the number of idles
before it. The count is kept in entries because a held buffer fills at its
lane rate. The second limit is the fill that a lane 12 nibbles ahead reaches
in lock-step, so a marker that the other lanes cannot match is dropped before
its buffer fills, also while the other lanes pass idles. The frame whose
frame-start marker a lane locks on may also be lost, because that marker can
reach some buffers before all four lanes are seen locked and be flushed there.

The lanes may be skewed against each other by up to 12 nibbles, in the wait
and in lock-step. Beyond 12 the frame is lost: in lock-step the buffer of a
lane that runs ahead fills and the frame is abandoned, and in the wait the
frame start can instead be dropped at a hold limit (runs/skew.rst).

Ring write
----------

The write side starts a frame at a frame-start marker. The frame is refused
(FRAMES_REFUSED, sticky FRAME_REFUSED) when no table set is valid, when the
marker's spacing differs from the applied spacing, or when a spacing change is
pending. A pending spacing change is applied at a frame start when the ring
is empty (no frame stored or being written; a frame that this frame start
abandons does not count), and that frame is then taken under the new
spacing. A frame start that arrives while a frame is being
written abandons that frame. Every abandon, whether from such a frame start or
from deskew, counts in FRAMES_ABANDONED and sets FRAME_ABANDONED. Symbols
outside a frame are discarded. Symbol-start markers are not checked against
the frame's number or spacing, and each symbol is taken as N samples of the
applied spacing. Every symbol of a frame must carry the spacing of its frame
start. A symbol of the other spacing inside a frame is stored without an
error as N samples of the applied spacing, and the frames after it are not
affected.

The accepted frame is tagged with the table set in force at its frame start
and uses that set's exclusion map. Subcarrier i of a symbol (i = 0 to N - 1) is
dropped when its exclusion bit is set. The kept subcarriers are numbered
c = 0, 1, 2, ... in order (compacted index). Word k of a symbol holds compacted
subcarriers 2k in bits 15:0 and 2k+1 in bits 31:16, each sample as
{I[7:0], Q[7:0]}. With an odd count the last word's upper half is zero.

**Slots.** A symbol takes one slot of W words, W = 128 at 50 kHz and 256 at
25 kHz. The ring has NS = 40 slots at 50 kHz and 20 at 25 kHz. Slot s lies in
bank s mod 10 at word address (s div 10) * W. Symbols of a frame take
consecutive slots, modulo NS, in arrival order, starting at the slot after
the last stored frame (slot 0 after a core reset or a spacing change). When a symbol finds no free
slot the frame is dropped: its slots are freed, FRAMES_OVERFLOW counts it, the
sticky RING_OVERFLOW bit is set, and the write side waits for the next frame
start. A frame is stored when its K-th symbol is complete. Its minislot count
is M = floor(C / Q), where C is the compacted count and Q = 8 at 50 kHz and 16
at 25 kHz. At most one stored frame exists at a time, since two frames need
more slots than the ring has.

**Lost frames.** The read side keeps a lost flag for each of the 16 frame
numbers. The flag of F is set when frame F is dropped or abandoned. A frame
start with number F sets the flag of F when the frame is refused and clears it
when the frame is accepted. At a frame start with number F after one with
number P, the numbers P+1 to F-1 (modulo 16) are marked lost, since those
frames were missed. When F equals P the other fifteen numbers are marked. The
frame start then clears the flag of F+1, even when it has just marked that
number, because the grants queued behind frame F's are for the coming frame
F+1. A grant for F+1 therefore waits at the head for that frame, and the loss
of an earlier frame with the same number never discards it.

Grants
------

============  ========  ==================================================
Bits          Field     Meaning
============  ========  ==================================================
3:0           frame     frame number
6:4           reserved  ignored
7             last      last grant of the frame
13:8          first     first minislot, 0 to 63
15:14         reserved  ignored
22:16         count     number of minislots, 0 to 127
31:23         reserved  ignored
45:32         owner     modem, given on llr_modem
47:46         reserved  ignored
51:48         profile   profile number
63:52         reserved  ignored
============  ========  ==================================================

Grants are queued in arrival order, eight deep. The grant at the head is
taken as follows.

#. If a frame is stored and the grant names it, the grant is served.
#. Otherwise, if the grant's frame is flagged lost, or a frame is stored that
   the grant does not name, the grant is discarded (GRANTS_DISCARDED, sticky
   GRANT_DISCARDED).
#. Otherwise the grant waits at the head.

A served grant with first + count greater than M is rejected
(GRANTS_REJECTED, sticky GRANT_REJECTED) and produces no LLRs. A grant with
count 0 produces no LLRs. A rejected or empty grant still acts on its last
flag. When the served grant with the last flag is done, the frame's slots are
released once all its reads have been issued, and the next frame can be
stored. The grant behind a flagged grant already sees the frame released.
GRANTS_DONE counts served grants that were not rejected.

Read order and interleaving
---------------------------

A minislot holds Q compacted subcarriers, P = Q/2 subcarrier pairs, over the
K symbols of the frame. For each minislot of a grant in increasing order, for
each logical pair j = 0 to P-1, for each logical symbol t = 0 to K-1, the
walker reads the word of physical pair f(j) in physical symbol (t + j) mod K.
f(j) reverses the bits of j (2 bits at 50 kHz, 3 at 25 kHz). The word address
in the slot is m * P + f(j) for minislot m, and physical symbol u of the frame
lies in slot (b + u) mod NS for the frame's first slot b. The lower sample of
the word (compacted subcarrier 2f(j) of the minislot) comes before the upper
one.

**Pilots.** A sample is a pilot when bit p of the profile's pilot pattern is
set, where p is the sample's physical subcarrier within the minislot (2f(j) or
2f(j)+1) plus 16 when its physical symbol is odd. A pilot gives no LLRs.

Demapping
---------

A profile gives m = 1 to 6 bits per axis (bits per sample 2m, QPSK to
4096-QAM) and an 8-bit unsigned scale S. For an axis value y (I or Q, -128 to
127) the metrics are

.. math::

   L_1 = y, \qquad L_{k+1} = 2^{7-k} - |L_k| \quad (k = 1 \dots 5)

and LLR k is min(31, max(-31, floor(S * L_k / 32))). A sample gives 2m LLRs in
the order I L1 to Lm, then Q L1 to Lm. A positive LLR favours a 0 bit.

Codewords and the LLR port
--------------------------

The LLRs of a grant, in read order, are cut into codewords of the profile's
length L; the grant's last codeword is shortened to the grant's end. Every
grant starts a new codeword. A beat holds LLRs of one codeword only.
llr_cw_first marks the beat that holds a codeword's first LLR and
llr_cw_last the one that holds its last. A beat may hold fewer than 32 LLRs
inside a codeword. A grant that produces no LLRs sends no beat.

**Split samples.** When L is not a multiple of 2m, a codeword can end inside a
sample. The cut is made at the LLR, not at the sample. The sample's first LLRs,
in the order given under Demapping, are the last LLRs of the last beat of one
codeword, and its remaining LLRs open the first beat of the next codeword. No
LLR is repeated or dropped. The count starts at each grant. With L = 1,120 at
4096-QAM the codewords end after 4, 8 and 0 LLRs of a sample in turn, so two
ends in three fall inside a sample. The first codeword of such a grant ends
with I L1 to L4 of its 94th sample (pilots not counted), and I L5, I L6 and Q
L1 to L6 of that sample open the second codeword.

**Latency.** With llr_ready held high from the read until its last LLR has
left, every LLR of a read that a bank samples
at a rising edge of core_clk is on llr_data, with llr_valid high, by the
twelfth rising edge after it. When llr_ready is low the pipeline stalls and no
LLR is lost.

**Throughput.** With four demappers and llr_ready high, the LLRs of a stored
50 kHz frame at 4096-QAM without exclusions or pilots, served by one grant of
32 minislots with L = 16200, leave in at most 3,500 cycles from the first beat
to the last. The same frame drains as given below for each DEMAPPERS value.
When frames follow back to back at the full lane rate, the next frame is kept
only if the frame's first grant arrives within the wait given, counted in
core_clk cycles from the cycle in which the frame is stored (the earliest grant
is a wait of 1). A longer wait overflows the next frame. The figures are
measured on the RTL with the testbench (runs/throughput.rst).

=========  ==============  ==============  ====================  ====================
DEMAPPERS  Drain, L=16200  Drain, L=1120   Wait, 50 kHz          Wait, 25 kHz
                                           (L=16200 / L=1120)    (L=16200 / L=1120)
=========  ==============  ==============  ====================  ====================
2          4,613           4,704           271 / 179             233 / 141
4          3,464           3,489           1,421 / 1,396         1,383 / 1,358
6          3,590           3,718           1,296 / 1,168         1,258 / 1,130
=========  ==============  ==============  ====================  ====================

Profiles
--------

============  =====================  =============================================
Bits          Field                  Meaning
============  =====================  =============================================
2:0           BITS_PER_AXIS          m, 1 to 6; a write of 0 stores 1, of 7 stores 6
5:4           PILOT                  pilot pattern number
15:8          SCALE                  S
29:16         CW_LENGTH              L in LLRs; a write below 32 stores 32
============  =====================  =============================================

A profile reads 0x00200001 after reset, which is what a write of 0 stores.
The other staging registers reset to 0.

Register map
------------

cfg_addr is a word address. Addresses not listed read as 0 and ignore writes.
Bits without a field, and COMMIT, read 0.

=============  ====================  ======  =========================================
Address        Register              Access  Contents
=============  ====================  ======  =========================================
0x000          ID                    RO      0x52440001
0x001          STATUS                RO      see below
0x002          STICKY                RW1C    see below
0x003          IRQ_ENABLE            RW      one enable per STICKY bit
0x004          COMMIT                WO      write 1 to bit 0 to hand over the tables
0x005          SPACING               RW      bit 0, 1 for 25 kHz (staged)
0x010-0x01F    PROFILE0-15           RW      profiles (staged)
0x020-0x023    PILOT0-3              RW      pilot patterns (staged)
0x030-0x03F    EXCLUDE0-15           RW      bit i excludes subcarrier 32n + i (staged)
0x040          FRAMES_STORED         RO      16-bit count
0x041          FRAMES_OVERFLOW       RO      16-bit count
0x042          FRAMES_ABANDONED      RO      16-bit count
0x043          FRAMES_REFUSED        RO      16-bit count
0x044          DESKEW_ERRORS         RO      16-bit count
0x045          GRANTS_DISCARDED      RO      16-bit count
0x046          GRANTS_REJECTED       RO      16-bit count
0x047          GRANTS_DONE           RO      16-bit count
=============  ====================  ======  =========================================

STATUS holds COMMIT_BUSY in bit 0, the set in force in bit 1, TABLES_VALID in
bit 2, the applied spacing in bit 3 and LANE_LOCK[3:0] in bits 7:4.

STICKY holds RING_OVERFLOW (bit 0), FRAME_ABANDONED (1), FRAME_REFUSED (2),
GRANT_DISCARDED (3), GRANT_REJECTED (4), STAGING_BLOCKED (5), LANE_LOSS[3:0]
(11:8) and LANE_FULL[3:0] (15:12). LANE_LOSS is set whenever a lane's lock
falls, a lane reset included. A bit is set by its event and cleared by
writing 1 to it; an event in the same cycle as the clear leaves it set.
cfg_irq is high while any STICKY bit with its enable set is 1.

Counters wrap at 16 bits. They count in the core and are copied to the
register port continuously, so a read returns a value at most 40 reg_clk
cycles old.

**Access.** The host raises cfg_req with cfg_write, cfg_addr and cfg_wdata and
holds them until cfg_ack is high. cfg_ack is high for one cycle, two cycles
after the request is first seen, with cfg_rdata valid in that cycle for a
read. More exactly, if the rising edge E is the first to sample cfg_req high,
cfg_ack is driven high by edge E+2 and low again by edge E+3. The host must
lower cfg_req in the cycle after cfg_ack. cfg_rdata is 0 in every cycle but
the cfg_ack cycle of a read.

**Tables.** Profiles, pilot patterns, exclusion map and spacing are written
into staging registers and handed over by writing COMMIT. COMMIT_BUSY is set
until the core has taken them; a COMMIT written while busy is ignored, and a
write to a staging register while busy is acknowledged but not performed, and
sets STAGING_BLOCKED. The core keeps two table sets, A and B, each with the
profiles, pilot patterns and exclusion map. After a core reset set A is in
force and neither set is valid, so the first hand-over goes to set B. It
copies a hand-over into the set
that is not in force, but only when no frame being written or stored is tagged
with that set. It then makes that set the one in force and valid, takes the
spacing as pending when it differs from the applied one, withdraws a pending
change when it equals it, and clears COMMIT_BUSY. A frame keeps the set it was tagged
with until it is released.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of
its own clock. Each end of an elastic buffer takes the other domain's reset
through two flip-flops of its own clock, asserted as well as released, so
buffer N empties on its read side at the second or third core_clk edge after
rst_laneN_n falls, and on its write side at the second or third lane_clkN edge
after rst_core_n falls. The minimum reset pulse is 1 us. A port accepts no
transfer while the logic behind it is in reset: grant_ready and llr_valid are
low while the core is in reset, and cfg_ack while the register port is. The
first grant after rst_core_n is taken two cycles after the pin rises at the
earliest and at the fourth rising edge of core_clk after it at the latest, and
one presented earlier waits.

After rst_reg_n the register port takes no access until the core's status has
been copied to it once, so that the counters and STATUS read as in the core. A
request presented earlier waits, and the first access is taken (edge E in
Register map, Access) at the seventh rising edge of reg_clk after the pin rises
at the earliest and at the tenth at the latest. The register port goes on
taking accesses while the core alone is in reset. Its copy of the counters and
of the core's STATUS fields returns to reset values by the fifth rising edge of
reg_clk after rst_core_n falls. A COMMIT written while the core is in reset is
ignored, and so may be one taken at any of the first four rising edges of
reg_clk after rst_core_n rises. Later ones are handled as usual.

=================  ========================================================
Reset alone        Effect
=================  ========================================================
rst_laneN_n        lane N unlocks (LANE_LOSS is set if it was locked) and
                   its buffer empties; deskew sees a lost lane, abandons
                   the frame being written and waits for a frame start
rst_core_n         all frames, grants, LLRs in flight, counters and both
                   table sets are cleared (TABLES_VALID is 0 until the next
                   COMMIT); the applied spacing returns to 50 kHz (STATUS
                   bit 3 is 0); the lost flags clear, and the first frame
                   start after the reset marks no number lost; all four
                   buffers empty and drop lane words without LANE_FULL
                   until the reset ends; lane lock is kept; a hand-over in
                   progress is cancelled (COMMIT_BUSY clears)
rst_reg_n          registers, staging, sticky bits and enables return to
                   reset values; a hand-over in progress is cancelled and
                   the core goes on with the set in force; the counters,
                   which live in the core, are kept
=================  ========================================================

Every crossing between two domains is reset from both domains' resets, so a
reset of either side clears both ends. A hand-over is copied at the fourth
rising edge of core_clk after the reg_clk edge that raises cfg_ack for its
COMMIT, or at the first later edge at which the set that is not in force is
free. The copied set is made valid and in force at the third core_clk edge
after the copy. A register-port reset asserted before the first core_clk edge
after the copy cancels the hand-over and the set in force stays as it was. One
asserted after that edge leaves the new set in force, and one asserted at that
edge has one of these two outcomes. The set in force is therefore never one whose
copy a reset has cut.

Orders that are free
--------------------

Ring writes and reads never meet on one address: a frame's slots are read
only once it is stored and written again only after release. Grant arrival
and service are independent, with the queue full shown by grant_ready. A
register access and a hand-over in progress meet only on the staging
registers, with the outcome given above. A frame whose frame start meets a
hand-over takes either set, whole.
