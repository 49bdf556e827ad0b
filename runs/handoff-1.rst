handoff-1: hand-off views and clock report of route-5
=====================================================

handoff-1 builds the hand-off views and the clock report from route-5's final
database with the Makefile of the commit that adds this record. The clock
report ran first, as ``make clock-report RUN=route-5`` on the parasitics of
``signoff run --only parasitics``, which extracts the three corners as a full
sign-off run does. ``make -j3 handoff`` then rebuilt build/handoff from empty
in 3 minutes 32 seconds on three threads and ended with exit 0.

Clock report
------------

The report (runs/clock-report.rst) now gives the earliest, latest and mean
insertion delay of each clock, and the capture registers' lead on clk1 against
the plan's 50 ps. It printed 86 figures out of limit over both modes and the
three corners, and none unread::

   func ss_100C_1v60 core_clk_insertion_latest_ns 6.997 <=3.0 fail
   func ss_100C_1v60 core_clk_insertion_mean_ns 4.966 - pass
   func ss_100C_1v60 core_clk_skew_ns 3.141 <=0.6 fail
   func ff_n40C_1v95 bank0_capture_lead_ns 0.002 >=0.05 fail

The lead first came out at -0.49 to -0.66 ns at ss, because an early clk1
arrival was set against a late capture arrival, and both run down the same
5 ns of trunk, so the derate counted twice. Late is now compared with late and
early with early, which gives 0.002 to 0.008 ns in every bank at every
corner: the capture registers lead clk1, but by less than the hold
uncertainty.

The target fails on these figures (exit 2). Each session's exit status was at
first lost, because the shell's errexit stopped the background job before it
wrote the status, so the target failed on the missing status files instead.
It now records the status of every session. Pointed at a folder without
parasitics, the target also fails, and the report lists 342 unread figures.

====================================  ============  ============  ============
Figure (func)                         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
====================================  ============  ============  ============
core_clk insertion, earliest          3.489 ns      1.960 ns      1.263 ns
core_clk insertion, latest            6.997 ns      3.959 ns      2.521 ns
core_clk insertion, mean              4.966 ns      2.766 ns      1.779 ns
core_clk skew                         3.141 ns      1.793 ns      1.125 ns
worst Gray bus delay                  1.088 ns      0.574 ns      0.376 ns
worst Gray bus spread                 0.793 ns      0.448 ns      0.296 ns
====================================  ============  ============  ============

Views
-----

=============================  ============  ==================================================
File                           Size (bytes)  Built by
=============================  ============  ==================================================
raritan_dmr.gds                133,336,432   copy of the flow's GDS
raritan_dmr.lef                68,488        scripts/handoff_lef.py on the final abstract
raritan_dmr.v                  9,876,581     copy of the final netlist
raritan_dmr_pg.v               15,043,525    copy of the final netlist with supplies
raritan_dmr_ss_100C_1v60.spef  120,802,783   flow/extract.tcl, max RC
raritan_dmr_tt_025C_1v80.spef  118,140,199   flow/extract.tcl, nominal RC
raritan_dmr_ff_n40C_1v95.spef  115,948,032   flow/extract.tcl, min RC
raritan_dmr_func.sdc           81,029        flow/handoff_sdc.tcl
raritan_dmr_shift.sdc          81,041        flow/handoff_sdc.tcl
raritan_dmr_ss_100C_1v60.lib   350,845       flow/timing_model.tcl
raritan_dmr_tt_025C_1v80.lib   350,698       flow/timing_model.tcl
raritan_dmr_ff_n40C_1v95.lib   350,700       flow/timing_model.tcl
=============================  ============  ==================================================

The SPEF files equal sign-off's extraction of the same corners line for line,
apart from the date. The check of the views printed::

   lef: 416 signal pins, 26 met5 supply straps, 2437.08 x 1740.8 um
   gds: 10 SRAM instances, SRAM cell with 23046 shapes and cells, [416.54, 683.1] um
   spef ss_100C_1v60: 57419 nets, 1089.2 of total capacitance
   sdc func: 6 clocks, 810 port delays
   lib ss_100C_1v60: clock report exceeds the model by 0.123 to 0.149 ns
   lib ff_n40C_1v95: clock report exceeds the model by 0.043 to 0.052 ns
   hand-off check: 0 findings

Faults found on the way
-----------------------

The first ``make handoff`` built no timing model and stopped in its check::

   FAIL unread view: [Errno 2] No such file or directory: 'build/handoff/raritan_dmr_ss_100C_1v60.lib'

The list of views took its corners from a variable defined further down the
Makefile, which was still empty when the list was expanded. The hand-off part
now names its own corners.

The check then set each model's insertion delay against the clock report and
found the reg_clk maximum of the fast model above the report's (2.965 ns
against 2.664 ns). The model's largest value was its falling-edge path, while
the report times rising edges, so the check now reads the rising arcs alone.
With the derate taken off the report, the two then differ by one driver delay
per corner, alike on every clock and on both edges.

A fast model written in one session with the slow and fast corners both
loaded keeps the fast clock tree paths but takes the slow clock-to-output
delays and conditions, so a check of insertion delays alone would pass it::

   values("2.15035,2.15327,...")    reg_clk to cfg_ack, own session
   values("6.30005,6.30297,...")    reg_clk to cfg_ack, both corners loaded

The check now also holds each model to its corner's temperature and voltage
and its clock-to-output delays to fall from ss to tt to ff.

Deliberate failures
-------------------

The check was run on three bad inputs in a copy of build/handoff, and each one
failed it (exit 1):

==================================================  =====================================================
Bad input                                           Check output
==================================================  =====================================================
LEF with llr_valid moved 20 um north                FAIL raritan_dmr.gds: no met3 label llr_valid inside
                                                    its LEF pin
fast model written with both corners loaded         FAIL raritan_dmr_ff_n40C_1v95.lib: written at (100.0,
                                                    1.6) (temperature, voltage), not at (-40.0, 1.95);
                                                    FAIL lib: 262 clock-to-output delays do not fall from
                                                    ss to tt to ff
clock report with core_clk's latest at ss edited    FAIL raritan_dmr_ss_100C_1v60.lib: core_clk late
from 6.997 to 6.497 ns                              insertion lies -0.363 ns from the clock report
==================================================  =====================================================

Sign-off on the GDS
-------------------

Sign-off's DRC and LVS read the GDS that the hand-off copies byte for byte.
``signoff run signoff/raritan_dmr.toml --only drc,lvs -j 4`` ran on it for
25 minutes and printed::

   OPEN  lvs          8 of 10 items passed, 827 s
   OPEN  drc          3 of 22 items passed, 1524 s

The GDS holds every wire and cell of the database and each SRAM as its own
GDS file (items gds/wires, gds/cells and gds/macros), and every port is on its
net (item ports). The 78,240 DRC violations, the 1,083 shorts and the 79,180
wires touching the SRAMs' inner met1 are those of route-5. ``--only rebuilt``
prints N/A, because no view is listed under [[rebuilt]].

Not checked
-----------

No view is committed, so sign-off's rebuilt check has nothing to compare. The
committed clock report is not listed under it either, because it can only be
made from the parasitics of a sign-off run, after the run's own rebuilt check.
The values of the models' setup, hold and clock-to-output arcs are not held to
sign-off's timing, no router has read the LEF, and only the functional
constraints have been read back (by the timing model sessions). The SRAM
figures rest on the macro's typical-only Liberty and are estimates.
