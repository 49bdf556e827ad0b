Placement decisions
===================

Two changes to the team's own stages came out of the first runs on the full
design: the scan enable is joined after global placement, and the capture
registers are fixed beside their SRAM pins. Timing is at placement, with ideal
clocks and parasitics estimated from placement. The SRAM timing rests on its
typical-only Liberty with a 10% derate and is an estimate.

Scan enable
-----------

The first global placement stalled for over ten minutes inside the timing
driver's repair, on one net::

    #7  rsz::RepairDesign::repairNet(...)
    #10 rsz::Resizer::findResizeSlacks(bool)
    #11 gpl::TimingBase::executeTimingDriven(bool)

The scan replacement had tied every SCE pin to ``scan_en``, which then had
10,432 loads, and the repair estimated that net's Steiner tree again at every
buffer it tried. The scan enable is now joined after global placement,
through one buf_8 for each 150 um square of scan flops (116 to 124 buffers),
and global placement takes about 600 s.

Capture registers
-----------------

The first full run met the floorplan targets, but a global route of a scratch
copy (met1 to met4) ended with congestion after 40 minutes::

    [WARNING GRT-0115] Global routing finished with congestion.

Of the 20,000 tiles in its report, 19,000 lay over the macros, where no layer
up to met4 has capacity. Capture outputs such as ``cap_data[1]`` and
``cap_data[32]`` were among the nets that crossed most often. The placer had
pulled the capture registers towards the band and spread each bank's 32
registers over up to 930 um (bank 0 from x = 515 to 1,284 um), so both the
unheld dout1 nets and the registered bus ran across neighbouring macros.

The floorplan now fixes each capture register on the row of its own dout1
pin, in the channel or row end that the pin faces, and hands it back to
repair and legalisation after global placement. The "After" count below is the
floorplan's own (its log line "capture registers fixed beside their pins:
320"). The scan replacement that follows the floorplan recreated each flop
without its place, so in the placed database of place-3 the registers were
scattered again. This was found and fixed in place-4 to place-7
(place-4.rst).

=========================================  =============  ===============
Figure                                     Before         After
=========================================  =============  ===============
capture registers beside their own pin     scattered      320 of 320
capture nets among the 15 most crossing    4              0
utilization at the start of placement      45.1%          45.9%
band density after global placement        55.7%          55.0%
band density after detailed placement      56.4%          56.2%
core_clk setup WNS at ss                   -3.769 ns      +1.233 ns
=========================================  =============  ===============

The slack gain is not the floorplan's. The walker was split into two stages
in the RTL between the runs, which removed the first run's worst path (60
levels from ``position_symbol`` to ``credit``). The utilization moved with
the RTL too (62,445 cells against 59,812).

Constant nets
-------------

The timing report of the placed design then showed 9,575 slew violations, all
behind ``scan_en`` and ``test_mode``::

    scan_en                                 0.75   35.04  -34.29 (VIOLATED)
    _100434_/A                              0.75    4.78   -4.03 (VIOLATED)

Both inputs are held at 0 by case analysis, and repair_design passes over
nets that STA holds constant, while sign-off still holds their slew to the
limit. The synthesized tie cell also drove the wmask0 pins of all ten banks
(2.71 ns at bank 9). The repair stage now frees the two inputs while
repair_design runs, gives every tie load its own conb_1, and the detailed
placement stage repairs once more after legalisation, which had stretched 30
nets past the limit. The placed design then has no slew, capacitance or
fanout violation in either mode.

Congestion after the changes
----------------------------

The global route of the final placed design, with the platform's 20%
reduction on met1 to met4, still ends with congestion after 38 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            302793        270147           89.22%            8 /  2 / 42358
    met2            286908        275785           96.12%            2 / 14 / 33985
    met3            211889        139703           65.93%            7 /  2 / 5123
    met4            132391         67879           51.27%            1 /  4 / 1924
    Total           933981        753514           80.68%           18 / 22 / 83390

Of the first 20,000 tiles in its report, 18,209 lie over the macro rows, 810
in the channels and 795 in the band, the last at its east end beside the
output pins. The spill over the macros now comes from about 1,400 other nets
(repair buffers, core_clk, test_mode, scan outputs and the bank select's
entries), and met1 and met2 carry most of the demand while met3 and met4 stay
below two thirds. This is the open problem before detailed routing.

An earlier congestion script left the router's layers at their default and
routed signals on met5. The script now reads the platform's routing settings,
so signals stop at met4.

Not checked
-----------

The clock tree, routing, extraction and sign-off timing are not run. Hold is
repaired only after the tree is built. The congestion figures are from the
global router on a scratch copy and are not written back to the database.
