Integration
===========

Raritan-DMR is a flat hard block in sky130hd, one instance per upstream
channel. It abuts the LDPC decoder on its east edge, takes its lanes from the
lane PHYs on its west edge, and has its clocks, resets, register port and test
pins on its south edge. The function at the ports and the register map are
given in the Interface document, and the floorplan and clock tree in the Plan.

The block is not signed off. Its outline was derived again with the macros
counted in the starting utilization (Plan, section Floorplan). Release 1.0
was built in the first outline, of 2,437.08 x 1,740.80 um
(runs/first-outline.rst). The outline, pins and power grid given here are
read from the database of the present flow after its power grid stage. The
timing, clock and drop figures are those of route-17, the latest layout, on
which sign-off ran (runs/route-17.rst); section Open items lists what it
leaves open.

Outline and pins
----------------

The outline is fixed at 3,320.74 x 2,371.84 um (7.876 mm2), with the origin at
the south-west corner, and the core runs from (20.24, 21.76) to
(3,300.50, 2,350.08) um. Signals use met1 to met4 and the block obstructs met1
to met4 over its whole area. Every signal pin lies on the outline, on met3 on
the west and east edges and on met2 on the south edge. Positions are pin
centres along the edge, in um from the south-west corner. The east pins span
the band between the macro rows (y = 753.82 to 1,349.50 um), and the south
pins west of x = 321.08 um lie under the west row end.

=====  ======================================  =====  =====  ========================
Edge   Pins                                    Count  Layer  Position (um)
=====  ======================================  =====  =====  ========================
west   lane_data3 to lane_data0                16     met3   y = 1,000.62 to 1,102.62
east   llr_data                                192    met3   y = 765.34 to 1,154.98
east   llr_modem, llr_count, llr_cw_last,      24     met3   y = 1,157.02 to 1,203.94
       llr_cw_first, llr_valid, llr_ready
east   grant_ready, grant_data, grant_valid    66     met3   y = 1,205.98 to 1,338.58
south  lane_clk0 to lane_clk3 with             8      met2   x = 234.83 to 267.03
       rst_lane0_n to rst_lane3_n
south  register port (cfg_*)                   80     met2   x = 98.21 to 152.95
south  reg_clk, rst_reg_n                      2      met2   x = 157.09, 159.85
south  scan_in, scan_out                       24     met2   x = 162.61 to 1,485.57
south  scan_en, test_mode                      2      met2   x = 1,411.97, 1,416.57
south  rst_core_n, core_clk                    2      met2   x = 1,423.47, 1,428.07
=====  ======================================  =====  =====  ========================

The north edge has no pins. The LEF gives each pin's exact rectangle.

Clocks
------

==============  ==================================  =================  =========  ====================
Clock pin       Source                              Frequency          Skew       Position (um)
==============  ==================================  =================  =========  ====================
core_clk        chip clock generator, also clocks   75 MHz             0.6 ns     x = 1,428.07
                the LDPC decoder and grant block
lane_clk0..3    recovered by lane PHY 0 to 3        16 MHz, 100 ppm    0.5 ns     x = 234.83 to 262.43
reg_clk         control processor                   40 MHz             none set   x = 157.09
==============  ==================================  =================  =========  ====================

The six clocks are asynchronous to each other, and the block contains every
synchronizer between them. The lane clocks may differ from each other by up to
200 ppm. In shift mode the tester drives all six pins at 20 MHz.

The specification limits the insertion delay of core_clk to 3.0 ns from the
pin to every flop and macro clock pin, at ss_100C_1v60 with OCV, because the
decoder and the grant block balance their trees to the same figure. The
core_clk and register-port budgets below count from the mean clock arrival at
the block's registers rather than from the pin, so the chip's tree must
deliver core_clk to the three blocks with equal mean arrivals, and reg_clk to
the block and the control processor likewise. Any difference comes out of the
port budgets. The figures to balance to are the mean arrivals in functional
mode at each corner, which the clock report (runs/clock-report.rst) gives for
route-17. There the mean core_clk arrival is 3.445 ns at ss_100C_1v60, 1.928
ns at tt_025C_1v80 and 1.285 ns at ff_n40C_1v95, and the latest register is
reached at 3.908 ns at ss, over the 3.0 ns limit. The chip must take the means
of the signed-off report. The lane
budgets count from the lane clock at its pin and need no balancing.

Port budgets
------------

Every port is timed with a sky130_fd_sc_hd__buf_2 driving it and a 20 fF load.
Delays are in ns, outside the block, as minimum and maximum. A reference of
"mean" counts from the mean arrival of the clock at the block's registers, and
"pin" from the clock at the block's clock pin.

===============================  =============  =============  =========  =============  =========
Ports                            Clock          Func, in/out   Reference  Shift, in/out  Reference
===============================  =============  =============  =========  =============  =========
lane_data0..3                    lane_clkN      in 2.0, 28.0   pin        in 2.0, 28.0   mean
grant_valid, grant_data          core_clk       in 0.0, 7.3    mean       in 0.0, 7.3    mean
grant_ready                      core_clk       out 0.0, 7.3   mean       out 0.0, 7.3   mean
llr_ready                        core_clk       in 0.0, 5.3    mean       in 0.0, 7.3    mean
llr_valid, llr_data, llr_count,  core_clk       out 0.0, 5.3   mean       out 0.0, 7.3   mean
llr_modem, llr_cw_first,
llr_cw_last
cfg_req, cfg_write, cfg_addr,    reg_clk        in 0.0, 12.5   mean       in 0.0, 12.5   mean
cfg_wdata
cfg_ack, cfg_rdata, cfg_irq      reg_clk        out 0.0, 12.5  mean       out 0.0, 12.5  mean
scan_in                          chain's clock  in 0.0, 5.0    mean       in 0.0, 20.0   pin
scan_out                         chain's clock  out 0.0, 5.0   mean       out 0.0, 20.0  pin
===============================  =============  =============  =========  =============  =========

The lane words are valid 28 ns after the rising edge of the lane clock at the
pin and held 2 ns past the next rising edge. The reset pins are asynchronous,
and ``scan_en`` and ``test_mode`` are static within a mode (both 0 in ``func``
and both 1 in ``shift``).

The hand-off constraints (raritan_dmr_func.sdc and raritan_dmr_shift.sdc)
state the same budgets at the ports alone, against the clock at its pin. A
budget that counts from the mean arrival carries that mean as a number: the
slow corner's in every ``-max`` delay and the fast corner's in every ``-min``
delay, so each is exact at the corner where it is signed off (setup at
ss_100C_1v60, hold at ff_n40C_1v95) and pessimistic for inputs elsewhere. For
example, the maximum grant input delay becomes 7.3 ns plus the slow corner's
mean core_clk arrival, after the core_clk edge at the pin. The files set no
driving cell, load, derate or slew limit, which are the chip's own.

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

Power
-----

The block has one power net (VPWR) and one ground net (VGND), which also
supply the macros' vccd1 and vssd1 pins. The grid uses met4 and met5. Its
supply pins are 46 horizontal met5 straps, 23 of each net, 1.6 um wide and
running the core's width from x = 20.24 um to x = 3,300.50 um. Twenty-one of
each net lie over the band between the macro rows, at a pitch of 27.2 um with
the two nets 13.6 um apart, from a VGND strap at y = 763.82 um to a VPWR strap
at y = 1,321.42 um. The other four lie over the macros' ring bars, one along
each edge of the two rows.

=====================  =====  ============================
Strap                  Net    y (um)
=====================  =====  ============================
south row, south edge  VGND   72.95
south row, north edge  VPWR   748.19
band                   VGND   763.82 + 27.2 n, n = 0 to 20
band                   VPWR   777.42 + 27.2 n, n = 0 to 20
north row, south edge  VGND   1,351.73
north row, north edge  VPWR   2,026.97
=====================  =====  ============================

The LEF obstructs met5 between the straps, so the chip can reach them only at
their ends or from above.

The static drop inside the block must stay within 3% per rail, counting each
macro at 5 mW. This 3% is the block's own share and counts from the ends of its
met5 straps, so the chip's drop up to those points adds to it. Sign-off's
static analysis of route-17 gives a worst drop of 0.674 mV (0.04%).
That figure is an estimate, because the macros' power is the specification's
5 mW each and their timing rests on a typical-only view. The chip must join every strap at both its east
and west ends.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
build/handoff, and checks them (scripts/check_handoff.py). None is committed.

============================  ================================================================
File                          Contents
============================  ================================================================
raritan_dmr.gds               layout, with the SRAM macros' own layouts merged in
raritan_dmr.lef               outline, signal pins, the met5 supply straps as VPWR and VGND pins,
                              obstructions over the whole block on met1 to met4 and between the
                              straps on met5
raritan_dmr_CORNER.lib        timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in
                              functional mode, with each clock pin's insertion delay (min and
                              max clock tree paths), the port arcs and checks, and no OCV
raritan_dmr.v                 final netlist with scan, without supply pins
raritan_dmr_pg.v              final netlist with VPWR and VGND, fill cells left out
raritan_dmr_CORNER.spef       parasitics at max RC (ss), nominal (tt) and min RC (ff), from the
                              kit's OpenRCX rules
raritan_dmr_func.sdc,         constraints of each mode at the ports, as above
raritan_dmr_shift.sdc
runs/clock-report.rst         insertion delay, skew and clock-path slew per clock, mode and corner,
                              the delay and spread of the eight Gray buses, and each bank's
                              capture-register lead on clk1 (``make clock-report``, committed)
============================  ================================================================

Each timing model is written in an OpenROAD session with only its own corner
loaded, from the functional hand-off constraints, which set no driving cell on
the clock pins, so that no clock arc includes a driver's delay. The models
carry no derate, and the chip applies its own OCV. Their clock insertion delays
therefore lie below the clock report's by the derate and by the delay of the
buf_2 that drives each clock pin in the block's constraints (0.12 to 0.15 ns at
ss_100C_1v60, 0.04 to 0.05 ns at ff_n40C_1v95 on route-5, the run on which
these checks were first made).

The GDS is byte for byte the file that sign-off's DRC and LVS judge.
``make handoff`` checks the other views against each other and fails when:

- a LEF pin has no label of its name on its layer in the GDS, lies off its
  interface's edge or on a layer of the wrong direction, or is missing from a
  netlist,
- the SRAM layout is not merged into the GDS at the size of its LEF,
- the SPEF files hold different nets, or the most capacitance is not at max RC,
- the constraints name anything but ports and clocks,
- a timing model is written at another corner's conditions, its
  clock-to-output delays do not fall from ss to tt to ff, or its insertion
  delays do not lie below the committed clock report's by one driver delay,
  alike on every clock.

The SRAM macros have a typical timing view only. Their paths are timed from it
with 10% OCV at every corner, so every figure that involves an SRAM is an
estimate: the model arcs of paths through a macro, the core_clk figures of the
clock report (which include the twenty macro clock pins), the capture-register
leads, the power and the IR drop.

Open items
----------

The block is not signed off. Sign-off of route-17 leaves the items below
open (runs/route-17.rst, signoff/pending). Hold is met in both modes at every
corner (+0.049 ns at ff), and setup everywhere but one path in func mode at ss.

======================  =======================================================================
Item                    Figure on route-17
======================  =======================================================================
setup                   -0.099 ns at one endpoint in func mode at ss, from
                        u_read_side.g_demap[1].u_demap.result_valid to a packer beat register
routing, DRC, LVS       15 met4 spacing violations and 3 shorts at SRAM pin edges, the shorts
                        joining input nets of banks 5, 8 and 9 to unconnected dout0[6] pins
antennas                176 nets
slew                    66 pins over the SDC's 0.75 ns at ss, none at tt or ff
SRAM address pins       addr0 and addr1 at up to 0.815 ns at ss, beyond the 0.04 ns where the
                        macro's timing tables end, so the SRAM address setup and hold figures
                        are read beyond the tables
core_clk tree           3.908 ns to the latest register, 0.836 ns of skew and 0.865 ns of
                        clock-path slew at ss, against 3.0, 0.6 and 0.75 ns; 0.449 ns of skew
                        at tt; clock pin slew at tt 373 ps against 150 ps; the port registers
                        arrive within 0.196 ns of their mean
size                    41,877 cells after synthesis against the specification's 38,000
======================  =======================================================================

Software notes
--------------

The bring-up order is as follows.

#. Release all resets, with every clock running (see Resets).
#. Read ID (0x52440001) to check the register port.
#. Write SPACING, PROFILE0 to PROFILE15, PILOT0 to PILOT3 and EXCLUDE0 to
   EXCLUDE15.
#. Write 1 to COMMIT.
#. Poll STATUS until COMMIT_BUSY (bit 0) is 0. TABLES_VALID (bit 2) is then 1.
   A COMMIT taken within four reg_clk cycles of the end of a core reset may be
   ignored, and TABLES_VALID then stays 0, so software writes COMMIT again.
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
