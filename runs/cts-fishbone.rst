cts-fishbone: core_clk as a spine with ribs and leaf cells
==========================================================

The clock tree stage (flow/cts.tcl) builds core_clk from the pin as a spine
of clkbuf_16 along the band middle, rib drivers at rib points spaced evenly
along it, one for each half of the band height, and leaf cells on the ribs:
the RTL's clock gates (raised to sdlclkp_4), a clkbuf_8 for each group of up
to 24 ungated registers, a clkbuf_16 for each bank's capture registers with
clk1 behind a clkbuf_1, and one clkbuf_16 for the clk0 pins of each write
channel or row end. clkbuf_2 stages are then put in front of early leaves
until each leaf's latest register meets the clock's latest. Arrivals below
are at ss_100C_1v60 with estimated parasitics, latest register of core_clk
after balancing.

=========  ==============================  =========  ==================  ========
Attempt    Spine                           Placement  Latest arrival      Stages
=========  ==============================  =========  ==================  ========
A          feed, four binary levels,       place-8    3.991 ns            556
           8 rib points
B          feed, half and quarter          place-8    4.458 ns            734
           drivers, 8 rib points
C          half and quarter drivers,       place-16   4.591 ns            1,374
           16 rib points (flow)
C, 300 um  as C, gates buffered below      place-16   4.578 ns            1,433
           only beyond 300 um
=========  ==============================  =========  ==================  ========

Attempt A spent a full clkbuf_16 on legs of 75 and 150 um and put 0.81 ns
of slew on a rib driver's input. In attempt B a rib driver took 43 loads::

   43    0.510    0.760    0.868    3.118 ^ core_clk_rib_0_north/X (sky130_fd_sc_hd__clkbuf_16)

Attempt C, kept in the flow, reaches the pins as follows (place-16, before
the balancing stages in front of leaf 0)::

   core_clk_root_buffer/X         0.786
   core_clk_spine_half0/X         1.508
   core_clk_spine_quarter0/X      2.142
   core_clk_rib_0_north/X         2.674
   core_clk_leaf_0/X              4.558   (1.5 ns of balancing stages)

Each clkbuf_16 takes 0.5 to 0.8 ns at the slow corner on its 0.6 to 1.9 mm
of net, so the ribs are reached at 2.6 to 2.7 ns, and the leaves set the
rest. The latest leaves are the packer's clock gates (output register and
skid 4.71 ns, beat groups 4.2 to 4.4 ns) and the demappers' (4.2 ns), whose
16 to 32 registers spread over more than 120 um, 181 of 205 gates, so the
tree builder adds one or two buffer levels below them. Giving the builder
only the gates beyond 300 um (41 gates) left the latest arrival at 4.578 ns,
since the packer's output register spreads along the 955 um of LLR pins.

At the stage, after balancing and repair, setup was +0.156 ns and hold
+0.033 ns (estimated) with a design area of 3,538,941 um2. The plan's 3.0 ns
is not met by any attempt. What limits it is the slow corner's clkbuf_16
delay over millimetre nets, and the spread of the gated register groups,
which placement does not hold together.
