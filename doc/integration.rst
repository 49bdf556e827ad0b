Integration
===========

Raritan-DMR is a flat hard block in sky130hd, one instance per upstream
channel. It abuts the LDPC decoder on its east edge, takes its lanes from the
lane PHYs on its west edge, and has its clocks, resets, register port and test
pins on its south edge. The function at the ports and the register map are
given in the Interface document, and the floorplan and clock tree in the Plan.

Clocks
------

==============  ==================================  =================  =========
Clock pin       Source                              Frequency          Skew
==============  ==================================  =================  =========
core_clk        chip clock generator, also clocks   75 MHz             0.6 ns
                the LDPC decoder and grant block
lane_clk0..3    recovered by lane PHY 0 to 3        16 MHz, 100 ppm    0.5 ns
reg_clk         control processor                   40 MHz             none set
==============  ==================================  =================  =========

The six clocks are asynchronous to each other, and the block contains every
synchronizer between them. The lane clocks may differ from each other by up to
200 ppm. In shift mode the tester drives all six pins at 20 MHz.

Insertion delay on core_clk
---------------------------

The insertion delay of core_clk is at most 3.0 ns from the pin to every flop
and macro clock pin, at the slow corner (ss, 1.60 V, 100 C) with OCV. The
decoder and the grant block balance their trees to the same figure, and
the core_clk port budgets below count from the mean clock arrival at the
block's registers rather than from the pin. The clock report gives the block's
mean arrival at each corner, and the chip's tree must deliver core_clk to the
three blocks so that their mean arrivals agree. Any difference comes out of the
grant and LLR budgets.

Resets
------

Each clock domain has a separate active-low reset pin (``rst_core_n``,
``rst_lane0_n`` to ``rst_lane3_n``, ``rst_reg_n``). A reset is asserted
asynchronously and released through two flops of that clock. The resets may
be asserted and released in any order, alone or together. A crossing between
two domains stays idle until both are out of reset.

The minimum pulse is 1 us, with the clocks of the domain running during it.
This is 16 periods of the slowest functional clock (the lane clock), enough to
clear every pipeline and handshake that the reset must clear. A lane whose PHY
has not yet recovered its clock must be held in reset until the clock runs. No
port accepts a transfer while the logic behind it is in reset, so the chip need
not delay its first access. The first grant or register access is taken two
cycles after the reset pin rises at the earliest, and one presented earlier
waits. What each reset clears is given in the Interface document (section
Resets).

Port timing
-----------

Every port is timed with a sky130_fd_sc_hd__buf_2 driving it and a 20 fF load.
Delays are in ns, outside the block, as minimum and maximum.

===============================  =============  ============  ============  ==========
Ports                            Clock          Input delay   Output delay  Reference
===============================  =============  ============  ============  ==========
lane_data0..3                    lane_clkN      2.0, 28.0                   pin
grant_valid, grant_data          core_clk       0.0, 7.3                    mean
grant_ready                      core_clk                     0.0, 7.3      mean
llr_ready                        core_clk       0.0, 5.3                    mean
llr_valid, llr_data, llr_count,  core_clk                     0.0, 5.3      mean
llr_modem, llr_cw_first,
llr_cw_last
cfg_req, cfg_write, cfg_addr,    reg_clk        0.0, 12.5                   mean
cfg_wdata
cfg_ack, cfg_rdata, cfg_irq      reg_clk                      0.0, 12.5     mean
scan_in                          chain's clock  0.0, 20.0                   pin
                                 (shift)
scan_out                         chain's clock                0.0, 20.0     pin
                                 (shift)
===============================  =============  ============  ============  ==========

A reference of "mean" counts from the mean arrival of the clock at the block's
registers, and "pin" from the clock at the block's clock pin. The lane words
are valid 28 ns after the rising edge of the lane clock at the pin and held
2 ns past the next rising edge. The reset pins are asynchronous. ``scan_en``
and ``test_mode`` are static within a mode.

Scan
----

The block has twelve scan chains, stitched by location after placement, with
``scan_in[N]`` and ``scan_out[N]`` on the south edge. No lockup latch is needed
because each chain stays within one clock domain.

=========  ========================
Chain      Clock
=========  ========================
0 to 3     lane_clk0 to lane_clk3
4          reg_clk
5 to 11    core_clk
=========  ========================

``scan_en`` enables shifting and also opens every clock gate. ``test_mode``
bypasses the reset synchronizers, so the reset pins control every register
directly, and holds off the SRAM write enables. The SRAMs are therefore not
written in test mode and are not tested by the chains. In functional use both
pins must be 0.

Hand-off views
--------------

The Makefile is to build every view from a clean checkout. None of them has
been built yet.

===============  ==================================================================
View             Contents
===============  ==================================================================
GDS              layout, met1 to met5
LEF              outline, pins, routing obstructions on met1 to met4, and the met5
                 supply straps as pins
Liberty          timing model of the block at ss_100C_1v60, tt_025C_1v80 and
                 ff_n40C_1v95
netlist          final Verilog netlist with scan
SPEF             parasitics at max RC (slow), nominal (typical) and min RC (fast)
SDC              one for ``func`` and one for ``shift``
clock report     insertion delay and skew per clock and corner, mean core_clk
                 arrival, delay and bit spread of each of the eight Gray buses,
                 and the capture-register check against each macro's clk1
===============  ==================================================================

The SRAM macros have a typical timing view only. Their paths are timed from it
with 10% OCV at every corner, and the figures of the Liberty and clock report
that involve the SRAMs are estimates.

Power
-----

The block has one power net and one ground net. Inside, they also supply the
macros' vccd1 and vssd1 pins through met5 straps aligned over the macros' met4
ring bars. The grid uses met4 and met5, and the met5 straps (1.6 um every
27.2 um, horizontal) are the block's supply pins. The static drop inside the
block is within 3% per rail, counting each macro at 5 mW. This 3% is the
block's own share and counts from the ends of its met5 straps, so the chip's
drop up to those points adds to it. The block's drop estimate assumes that
every strap is fed at both its east and west ends, and the chip must join the
straps there. The power of the logic comes from the workload's activity and is
not yet measured.

Software notes
--------------

The bring-up order is as follows.

#. Release all resets, with every clock running (see Resets).
#. Read ID (0x52440001) to check the register port.
#. Write SPACING, PROFILE0 to PROFILE15, PILOT0 to PILOT3 and EXCLUDE0 to
   EXCLUDE15.
#. Write 1 to COMMIT.
#. Poll STATUS until COMMIT_BUSY (bit 0) is 0. TABLES_VALID (bit 2) is then 1.
#. Enable the grant block. Frames that start before the tables are valid are
   refused and counted in FRAMES_REFUSED.

A table change follows the same steps and applies from the next frame start.
A COMMIT waits while an older frame still uses the set that it would replace,
so a second change can take about a frame to complete. Staging writes made
while COMMIT_BUSY is 1 are lost and set STAGING_BLOCKED, so software must wait
for COMMIT_BUSY to fall before writing the next tables. A spacing change waits
until the ring is empty, and frames are refused until then. STATUS bit 3 shows
the spacing in force.

After a reset of the core alone, both table sets are cleared, but the staging
registers still hold the last tables, so a COMMIT alone restores them. After a
reset of the register port alone, the core goes on with the tables in force,
but the staging registers return to their reset values, and every table must
be written again before the next COMMIT.

Counters wrap at 16 bits and a read returns a value at most 40 reg_clk cycles
old. ``cfg_irq`` is a level, high while any enabled STICKY bit is set, and a
STICKY bit is cleared by writing 1 to it.
