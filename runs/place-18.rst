place-18: global placement without its kept buffers
===================================================

rtl-1's global route overflowed by 45,838. Its congestion report lists the
first 20,000 overflowing gcells, with 25,965 of the overflow: 22,615 (87%)
lies inside the macros' outlines, where capacity is zero, on 1,222 nets. Of
the 23,102 net entries in those gcells, 15,831 name a buffer's net (netN),
and the worst such nets are driven by buffers that the timing-driven passes
of global placement inserted and kept (named place*), as in place-16
(runs/place-17.rst). For example::

   net19709: place19709/X (buf_6 at 1,004, 574 um, channel between banks 6
             and 7) to and2 gates at 1,466, 503 um (channel between banks 7
             and 8): the net crosses bank 7

place-17 changed two things at once: placement kept no buffers, and cells on
nets across a macro were moved into the band. The second change pulled the
east units apart. This run tries the first change alone.

Change tried
------------

Global placement's timing-driven passes keep none of their buffers
(`-keep_resize_below_overflow 0.0`), so that repair after placement buffers
the final placement. The rest of the flow is that of 1ec83a9 (RTL of
6f7f8f4). It ran under make with 4 threads from synthesis to the global
route, in a worktree build of its own, beside run rtl-3, which is the same
flow without the change.

Result
------

=======================================  ===================  ===================
Figure                                   rtl-3 (kept)         place-18 (not kept)
=======================================  ===================  ===================
HPWL at the end of global placement      2.532 m              2.749 m
band density after global placement      59.0%                49.4%
buffers inserted by repair               292 in 77 nets       7,312 in 6,681 nets
setup after repair (estimated)           +0.453 ns            -0.849 ns
design area after the clock tree         3.495 mm2            3.563 mm2
setup / hold at the global route         -2.072 / -0.339 ns   -3.665 / -3.207 ns
global overflow                          49,022               128,000
global route wire                        6.262 m              8.047 m
worst band line                          93.8% (x 545 um)     104.9% (x 545 um)
band lines at 80% or more                22                   46
nets in two channels of one row          497                  635
=======================================  ===================  ===================

Without the buffers, the timing-driven passes weight the critical nets and
stretch the rest. Placement ends with 8.6% more wire, and repair then buffers
6,681 nets at their final length. The route carries 29% more wire and
overflows 2.6 times as much. The buffers are not what fills the band; the
traffic is.

The change is not part of the flow. This is the fifth attempt at routing
capacity, after runs/route-4.rst, runs/route-5.rst, runs/route-6.rst and
runs/place-17.rst.
