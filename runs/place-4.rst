place-4 to place-7: logic out of the channels
=============================================

The global route of place-3 overflowed by 83,390, nearly all of it over the
macro rows. The router's congestion report named the nets that crossed the
macros most often, and most of them joined cells deep in two different
channels::

   net20331   place20331 (buf_6) at x 536.8, y 130.6 um
              _065849_ (a21oi_2) at x 1,453.1, y 127.8 um
   net20327   place20327 (buf_6) at x 541.0, y 108.8 um
              _065864_ (a21oi_2) at x 1,438.9, y 103.4 um

Both ends lie 570 um below the band, in the first and third channel of the
south row. The placer had filled the channels with band logic at the band's
density, and it sees no cost in a net from one channel to the next, whose
straight path runs across a macro where met1 to met4 have no capacity. Of the
11,593 nets in the report's first 20,000 tiles, most are of this kind.

The same run showed that the capture registers were not where place-3's record
says. The floorplan fixed all 320 beside their dout1 pins, but the scan
replacement then destroyed and recreated each flop without its location, and
global placement placed them anew (bank 6's cap_data[20] ended at x 2,364 um,
1,800 um from its pin). The floorplan check now measures each capture register
against its own pin, and fails on place-4's database::

   FAIL  capture_registers      0 of 320 within 30 um of their dout1 pin

Runs
----

place-4 closed the eight channels to global placement by soft blockages over
their whole length. The band density rose to 66.0% at global placement, and
the capture registers were still scattered (place-4 ran before the scan
replacement was fixed). It was stopped after detailed placement.

place-5 kept each flop's place through scan replacement and left the capture
registers fixed through placement. Global placement's timing repair then
buffered the net between a synchronizer's first and second stage, which the
scan stitch refused::

   Error: scan_stitch.tcl, 71 synchronizer stage u_lock_sync_core.stage1\[2\]$_DFF_PN0_
   does not feed exactly one flop

Those 75 nets are now held (dont_touch) from global placement on, and each
first stage is moved onto its second stage before repair. With the channels
closed, 0.714 mm2 of cells had to fit into the band and row ends (0.970 mm2),
and detailed placement failed on 21 cells at the band's west end::

   [ERROR DPL-0036] Detailed placement failed.

The area after repair breaks down as 0.312 mm2 of flops, 0.247 mm2 of logic,
0.111 mm2 of buffers that placement and repair add (0.069 mm2 of them from the
timing driver of global placement) and 0.019 mm2 of taps.

place-6 did not keep the timing driver's buffers. Repair added about as much
area afterwards (0.085 mm2 of wire and slew buffers), the band rows reached
75% to 100% in 50 um bins, and detailed placement failed again (DPL-0033).

place-7 opens each channel over its last 350 um at the band, where a net that
joins two channels detours through the band by at most 700 um, and keeps the
timing driver's buffers, so that global placement spreads them with the rest.

======================================  =======  =======  =======  =======  =======
Figure                                  place-3  place-4  place-5  place-6  place-7
======================================  =======  =======  =======  =======  =======
channel length open to placement (um)   683      0        0        200      350
capture registers beside their pin      lost     0        320      320      320
band density after global placement     55.0%    66.0%    65.0%    52.9%    58.9%
cell area after repair (mm2)            0.687    0.700    0.714    0.709    0.671
detailed placement                      passed   passed   failed   failed   passed
core_clk setup WNS at placement (ns)    +1.233   -0.347   n/a      n/a      +0.899
======================================  =======  =======  =======  =======  =======

The place-3 database was overwritten before its capture registers were
counted, and 'lost' stands for the mechanism above, not for a measurement.
place-7 also showed that repair may size a fixed capture register over a tap
(DPL-0033, 57 cells not in rows). The registers are now released to
legalisation after repair, and the floorplan check finds all 320 within 30 um
of their pins afterwards. Hold at placement is +0.013 ns (reg_clk, fast
corner).

A copy of place-7 with the channels left open along their whole length, run
side by side for comparison, placed with 55.0% in the band and +0.837 ns.
