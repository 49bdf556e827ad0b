eco-10: nets across a macro split with a buffer in the band
============================================================

On eco-9s setup misses at ss_100C_1v60 on 6 endpoints (-0.354 ns). The
worst path, into demapper 3's scaled_q6[5] and scaled_q6[4], runs through
the net of an or4_4 (_01989_) whose driver stands in the north row's channel
between banks 1 and 2 and whose two loads stand in the channel between
banks 2 and 3. The signal layers have no tracks over a macro, so the net runs
down one channel, along the band and up the other: 0.293 pF for 435 um
between its pins. The path into the grant queue's head[15] hops across
macros on four buffer nets of the same kind. The repairs estimate a changed
net from placement and cannot see such a detour, so four rounds did not
close these paths (runs/eco-9.rst).

Change tried
------------

runs/eco-10/split_across.patch (the `git diff` of the Makefile and
flow/eco_route.tcl against the commit it was tried on). A round with
ECO_SPLIT_ACROSS set takes every driver on a path that fails setup after
reading its extracted parasitics. Where the driver's net has loads in
another channel of the same macro row, the round moves those loads to a new
buf_8 placed in the band between the two channels. The driver's half of the
net takes a new name, so that neither half keeps the whole net's extracted
parasitics. Both halves then run as an L through one channel and the band,
which the placement estimate measures. The round's usual repairs, routing
and antenna diodes follow.

Two runs were made in scratch builds with 8 threads:

- eco-10a: the fourth round with the split, on rtl-3's third-round layout;
- eco-10b: a fifth round with the split, on eco-9's fourth-round layout (the
  layout of eco-9s).

Result
------

==========================================  ==============  ==============  ==============
Figure (round's own)                        eco-9 round 4   eco-10a         eco-10b
==========================================  ==============  ==============  ==============
nets split                                  none            1               5
setup at ss after the split, estimated      n/a             -0.073 ns       -0.072 ns
setup repairs                               6 endpoints     4 endpoints     4, then 1
hold buffers inserted                       none            1               none
cells added by the round                    36              39              26
held route markers                          1,027           963             786
antenna nets after the round                20              22              13
setup at ss after the route (WNS)           -0.354 ns       -1.041 ns       -0.912 ns
setup sum after the route                   -0.474 ns       -1.365 ns       -20.754 ns
hold, worst at any corner                   +0.033 ns       +0.033 ns       +0.033 ns
==========================================  ==============  ==============  ==============

On their estimates both splits fixed the paths they were made for. After
the route they did not:

- In eco-10b the driver's half of _01989_, from the channel to the buffer
  at x 1,226.8 um on the band's north edge, spans 443.5 um between its pins
  and was extracted at 0.332 pF, about three times the wire of its L. The
  band at the channel mouths has no free tracks, so the route of the new
  half detours as the whole net had. scaled_q6[5] fell to -0.818 ns, the
  grant queue's head bits to -0.912 ns, and 53 endpoints failed.
- In eco-10a the demapper paths met setup after the route. But the round's
  hold repair put delay cells on a scan input's path to
  u_ring.u_bank7.cap_data[18]/SCD, which then missed setup in func mode by
  1.041 ns. The ring writer's excluded flag fell from -0.043 to -0.324 ns.

The change is not part of the flow. A buffer cannot take the detour out of
a net whose route has no free track at the band's edge. This is the sixth
timing attempt on the routed layout, after runs/eco-6.rst, runs/eco-8.rst,
runs/rtl-1.rst, runs/rtl-3.rst and runs/eco-9.rst.
