cts-trunk: a hand-placed core_clk trunk
=======================================

The clock tree stage (flow/cts.tcl) builds the plan's trunk. It was first run
as a separate script on a copy of place-8's detailed placement, and then became
the stage, which gave the same figures on place-8. They are at the clock tree
only, with estimated parasitics, at ss_100C_1v60 with the SDC's
derates, on the SRAM's typical-only model (estimates).

The core_clk pin drives a clkbuf_16 up its channel to two clkbuf_16 spine
buffers at the band, one west and one east. Each spine is one net along the
band with a clkbuf_8 tap for each group (column of the band, north or south),
and the spine and tap nets carry a double-width, double-spacing rule on met3
and met4. Each bank's clk1 and its 32 capture registers share one net with no
tree below it, driven from beyond the farthest capture register, so the
registers are clocked before clk1. The tree builder builds only the group nets
and the clock-gate outputs (-apply_ndr none), and clkbuf_2 stages are added in
front of early taps to balance the groups.

==========================  ===========  ============  ==================================  ==================  ================
Run                         core_clk     core_clk      Lane clocks 0 to 3, spread (ns)     Capture registers    Setup / hold
                            latest (ns)  spread (ns)                                       against clk1         WNS (ns)
==========================  ===========  ============  ==================================  ==================  ================
stock tree builder          6.354        2.134         0.596  0.696  0.639  0.608           0.32 to 0.81 late   +0.198 / +0.051
trunk, gate outputs built   4.761        1.747         0.408  0.668  0.487  0.436           0.002 early          -0.056 / +0.043
==========================  ===========  ============  ==================================  ==================  ================

The taps are reached at 1.17 to 1.31 ns, so the trunk is near its budget of
1.6 ns. The rest is below the taps. Each spine carries 0.32 to 0.40 pF, so its
slew is 0.47 to 0.60 ns. The tree builder adds two to four clkbuf_16 levels of
0.3 to 0.5 ns below a tap, and gated branches arrive 0.85 to 1.0 ns after
plain registers. Leaving the gate outputs unbuilt gave 4.290 ns, but 3,598
register clock pins then broke the 0.75 ns slew limit.

Open: core_clk insertion and skew (3.0 ns and 0.6 ns), lane_clk1 skew
(0.5 ns) and setup after repair. A
bank's clk0 and clk1 lie on opposite edges, so clk0 stays with the sinks of
the column that it faces.
