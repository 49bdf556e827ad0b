Units
=====

The RTL is split into the modules below, one per file in ``rtl/``. All
signals named here are active high unless they end in ``_n``. Buses that carry
one item per bank, lane or word position are flattened with item 0 in the low
bits.

Hierarchy
---------

================  =======================  ====================================
Module            Clock                    Contents
================  =======================  ====================================
raritan_dmr       all                      top: resets, status synchronizers,
                                           unit instances, scan_out tie-off
dmr_reset_sync    any                      two-flop reset synchronizer with a
                                           test_mode bypass
dmr_sync          any                      two-flop synchronizer, WIDTH bits
dmr_clock_gate    any                      sky130_fd_sc_hd__sdlclkp_2 wrapper
dmr_lane_rx       lane_clkN                bit slip, marker search, lock
dmr_lane_fifo     lane_clkN, core_clk      16-entry elastic buffer, Gray
                                           pointers
dmr_deskew        core_clk                 lane alignment, sample rebuild
dmr_ring_write    core_clk                 exclusion, packing, slots, frames
dmr_ring          core_clk                 ten dmr_ring_bank instances
dmr_ring_bank     core_clk                 SRAM and read capture register
dmr_read_side     core_clk                 grant queue, walker, read columns,
                                           read skid, demappers, packer, stall
dmr_grant_queue   core_clk                 eight-entry grant queue, head register
dmr_walker        core_clk                 minislot walk, addressing, pacing
dmr_read_column   core_clk                 address decode and word select for
                                           the banks of one read channel
dmr_read_skid     core_clk                 stage 2 register with its two-entry
                                           skid, demapper input register
dmr_demap         core_clk                 one sample: metrics, scale,
                                           saturation
dmr_packer        core_clk                 compaction, accumulator, output
dmr_tables        core_clk                 two table sets, hand-over, set in
                                           force
dmr_status_xfer   core_clk, reg_clk        counters and events to the
                                           register port
dmr_regs          reg_clk                  register file, staging, sticky
                                           bits, interrupt
================  =======================  ====================================

Resets
------

The top makes one synchronized reset per domain (``rst_core_sync_n``,
``rst_lane_sync_n[N]``, ``rst_reg_sync_n``) and one for each end of each
crossing. ``xrst_reg_core_n`` and ``xrst_core_reg_n`` come from
``rst_reg_n & rst_core_n``, into the reg_clk and core_clk domains, and
``xrst_reg_lane_n[N]`` from ``rst_laneN_n & rst_reg_n`` into reg_clk for the
lane-full toggles. These are made by dmr_reset_sync. The table sets take
``xrst_core_reg_n`` through a dmr_sync as a synchronous cancel of the
hand-over, so the hand-over's state and the set in force change only on a
core_clk edge. The register port takes ``xrst_reg_core_n`` and
``xrst_reg_lane_n[N]`` through a dmr_sync each and clears its ends of the
table, status and lane-full crossings on a reg_clk edge; everything else in
dmr_regs and the register end of dmr_status_xfer is reset by
``rst_reg_sync_n`` alone.

The two ends of elastic buffer N are reset from their own domain's
synchronized reset and from the other domain's pin through a dmr_sync of their
own clock: ``xrst_lane_n[N]`` is ``rst_lane_sync_n[N]`` with ``rst_core_n``
taken into lane_clkN, and ``xrst_core_lane_n[N]`` is ``rst_core_sync_n`` with
``rst_laneN_n`` taken into core_clk. A lane reset therefore clears the read
pointers on a core_clk edge, where the read enables of the other buffers and
deskew see it, and a core reset clears the write pointers on a lane_clkN edge,
where the lane's full flag is sampled. In test mode both come from the pins.

Internal interfaces
-------------------

Lane receiver to elastic buffer (lane_clkN). Entry format
{err, marker, d[7:0]}: a sample has marker 0 and the nibble in d[3:0]; a
marker has marker 1, TYPE in d[7:4] and INFO in d[3:0].

==================  ===  =====  ==========================================
Signal              Dir  Width  Meaning
==================  ===  =====  ==========================================
lane_wr_en          out  1      write an entry
lane_wr_data        out  10     entry
lane_full           in   1      buffer full
lane_locked         out  1      level, from a register
lane_full_toggle    out  1      toggles on each dropped word
==================  ===  =====  ==========================================

Elastic buffer to deskew (core_clk): ``rd_en``, ``rd_data[9:0]`` (head entry,
valid while ``rd_empty`` is low), ``rd_empty`` and ``rd_level[4:0]``, the
entries that the read side sees, which deskew compares with its hold limit.
The write side runs on
``xrst_lane_n[N]``, the read side on ``xrst_core_lane_n[N]``.

Deskew to ring write (core_clk):

==================  =====  ================================================
Signal              Width  Meaning
==================  =====  ================================================
ds_valid            1      one item this cycle
ds_marker           1      the item is a marker
ds_type             4      marker TYPE
ds_info             4      marker INFO (frame number)
ds_sample           16     {I, Q}
ds_abandon          1      pulse: abandon the frame being written
ds_error            1      pulse: count one deskew error
==================  =====  ================================================

Deskew also takes ``lane_locked_core[3:0]``, the lock bits synchronized into
core_clk by the top.

Ring write to ring (core_clk): ``wr_en[9:0]``, ``wr_addr[8:0]``,
``wr_data[31:0]``. Read side to ring: ``rd_en[9:0]``, ``rd_addr[89:0]`` (nine
bits per bank), decoded in the read columns. Ring to read side:
``cap_data[319:0]``, each bank's capture register, loaded at every rising edge.
The ring takes ``test_mode`` and holds every write off while it is 1.

Ring write to read side (core_clk):

==================  =====  ================================================
Signal              Width  Meaning
==================  =====  ================================================
frame_valid         1      a frame is stored
frame_number        4      its number
frame_base          6      its first slot
frame_set           1      table set it was tagged with
frame_minislots     6      M
frame_release       1      pulse from the read side: release the frame;
                           the record is updated at the next edge, and the
                           walker ignores it while the pulse is high
lost_flags          16     lost flag per frame number
spacing             1      applied spacing, 1 for 25 kHz
==================  =====  ================================================

Tables (core_clk). Ring write reads ``in_force_set``, ``tables_valid``,
``exclude_a[511:0]``, ``exclude_b[511:0]`` and ``staged_spacing``, and reports
``writing_valid`` and ``writing_set`` for the frame being written. The tables
also take ``frame_valid`` and ``frame_set``, since the stored frame holds its
set too. The read
side looks up a profile combinationally through ``lookup_set``,
``lookup_profile[3:0]`` and gets ``lookup_bits_per_axis[2:0]``,
``lookup_pilot[31:0]``, ``lookup_scale[7:0]`` and ``lookup_cw_length[13:0]``.
The hand-over from the register port is a toggle ``xfer_req_toggle`` with the
staged data ``xfer_profiles[431:0]`` (27 bits per profile: m in 2:0, pilot
number in 4:3, scale in 12:5, codeword length in 26:13), ``xfer_pilots[127:0]``,
``xfer_exclude[511:0]`` and ``xfer_spacing``, answered by ``xfer_ack_toggle``.
The data is held by the register port until the answer is seen. The answer
reaches the register port inside the status snapshot, so COMMIT_BUSY clears
together with the new set in force and TABLES_VALID.

Events to dmr_status_xfer (core_clk), one-cycle pulses: ``ev_frame_stored``,
``ev_frame_overflow``, ``ev_frame_abandoned``, ``ev_frame_refused``,
``ev_deskew_error``, ``ev_grant_discarded``, ``ev_grant_rejected``,
``ev_grant_done``. The status transfer also carries ``in_force_set``,
``tables_valid`` and ``spacing`` to the register port.

Demapper (core_clk), used by the read side once per sample lane:

==================  ===  =====  ==========================================
Signal              Dir  Width  Meaning
==================  ===  =====  ==========================================
advance             in   1      the pipeline moves this cycle
in_valid            in   1      a sample that is not a pilot
in_sample           in   16     {I, Q}
in_bits_per_axis    in   3      m, 1 to 6
in_scale            in   8      S
out_llr             out  72     LLR k in bits 6k+5:6k, zero at and above
                                out_count
out_count           out  4      2m for a valid sample, else 0
==================  ===  =====  ==========================================

The demapper has three register stages (metrics, scale, saturation and
selection), each moving only when ``advance`` is high, so ``out_*`` belongs to
the input presented three advancing cycles earlier.

Read pipeline
-------------

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      walker's word address, bank and enable registers, decoded in each
       read column and sampled by the bank
1      capture register at the bank
2      select in each read column, OR of the columns' words along the band,
       stage 2 register at the east end (dmr_read_skid)
3      pilot mask, demapper input register (dmr_read_skid)
4      metrics L1 to L3 on the sample, products S x L1 and S x L3
       (dmr_demap)
5      S x L2 and S x L4 to S x L6, each from the product before it
       (dmr_demap)
6      saturation, selection by bits per axis, count (dmr_demap)
7      compaction of the cycle's samples, rotation into the beat ring, the
       fill-level accumulator (dmr_packer)
8      output register at the LLR port, with a one-entry skid (dmr_packer)
=====  ===================================================================

The walker has two stages ahead of cycle 0. The position stage steps through
the walk and writes every read that holds a sample into a two-entry queue,
together with its banks, addresses, mask and LLR count. It moves on while the
queue has room, so it never waits for the issue decision. The issue stage
takes the read at the head of the queue, finds the codeword ends in it,
checks and charges the credit, and loads the cycle-0 registers. A grant's
first read is therefore issued one cycle after its walk starts. The grant's
last read is the last read of its last minislot that holds a sample. It is
found from the pilot pattern when the grant is set up (the last pair with a
sample and, for a one-word step, the symbol parity of the pair's last read).

Each read column serves the banks of one read channel and is placed at the
channel's mouth on the band. It decodes the walker's cycle-0 registers (one
9-bit word address, a 4-bit bank number and an enable per word position) into
the enables and addresses of its own banks, so 14 x DEMAPPERS/2 nets reach the
columns from the walker instead of the 100 bank nets. The decode is
combinational, so the macro still samples at cycle 0. Each column delays its
decoded bank hits by two registers, in step with the capture registers, and at
cycle 2 drives each word position with the addressed bank's word, or zero when
none of its banks is addressed. A column ORs its words into the bus from the
column to its west, and the stage 2 register sits east of column 2.

==============  ================  ============  ===============================
Instance        Banks             Position      Select per word position
==============  ================  ============  ===============================
u_read_column0  0, 1, 5, 6        channel 1     four to one
u_read_column1  2, 3, 7, 8        channel 3     four to one
u_read_column2  4, 9              east row end  two to one
==============  ================  ============  ===============================

The words of one cycle lie in different banks, so at most one column drives a
word position and the OR is exact. The tags travel from the walker to the
stage 2 register in two registers of their own.

The metrics are taken on the 8-bit sample and then scaled, which is exact
because S is not negative, and keeps the multipliers small (8 by 8 bits for
L1 down to 3 by 8 bits for L6).

Reads are paced to the LLR port. The walker earns 32 credits per cycle while
the output can send and spends a read's LLR count (plus 32 for each codeword
end inside it) when it issues the read. The packer refunds a beat closed at a
codeword end and charges the slots lost to a partial beat. A partial beat is
sent when its oldest LLR has waited four cycles, which keeps every read
within twelve cycles of the port while llr_ready is high. Up to four grants
can be in flight, each with its owner in a small queue in the packer.

Packer
------

Every sample of one cycle carries the same number of LLRs (2m), and a pilot
arrives as a sample with a count of 0. The packer therefore gathers the
samples that carry LLRs into the low sample positions and lays them out at a
stride of 2m, which gives the read's LLRs in order from LLR 0. One rotator
turns this vector by the lane pointer, a 5-bit running sum of the LLRs taken,
so that LLR i of the read lands on lane (pointer + i) mod 32. With four
demappers the 48 LLRs fill two rows of 32 lanes, and each lane holds at most
two of them.

The LLR stream is continuous across lanes, and a beat is a run of at most 32
stream positions that starts at any lane. A beat never holds LLRs of two
codewords, so at a codeword end inside a read (part A, ``in_split`` LLRs) the
rest of the read (part B) opens a fresh beat at the next lane, and no second
shifter is needed. Two compares per lane (against the open beat's free room
and against the split) give the beat of each rotated LLR, and each beat entry
loads only the lanes that fall to it. The output turns the head beat back to
lane 0 by its start lane and clears the LLRs at and above its count.

===============  =====  ==================================================
Register         Width  Contents
===============  =====  ==================================================
beat_data        192    per beat, the LLRs at the lanes where they arrived;
                        lanes outside the beat hold stale values
beat_start       5      per beat, lane of its first LLR
beat_count       6      per beat, number of LLRs, 1 to 32
beat_owner       14     per beat, modem of its grant
beat_done        1      per beat, full, closed or closed by age
lane             5      lane of the next LLR
phase            5      LLRs in the open beat, 0 when none is open
age              3      cycles since the open beat's first LLR, up to 4
used             3      beats in the ring, the open one included (4 bits
                        with six demappers)
===============  =====  ==================================================

The ring holds ``DEMAPPERS`` + 3 beats (seven with four demappers). The
fill-level update (``phase``, ``tail``, ``used``) is the one-cycle loop of an
add and a compare, and the rotator, fed by ``lane``, stays outside it. The
stall for the next cycle is raised when the ring could not take the next
read. While the pipeline moves, that read is still in the demappers, so room
is kept for the most beats that one read can open, that is
ceil(12 x ``DEMAPPERS`` / 32) + 1. While the pipeline is held, the held read's
own need is used.
