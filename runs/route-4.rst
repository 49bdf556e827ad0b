route-4: channel openings and capture register position
=======================================================

route-3 overflowed by 75,969 after the clock tree. Its congestion report was
read by region before any change was tried. Of the overflow listed there, 76%
lies over the macros, where met1 to met4 have no capacity at all, and 19% in
the band. 1,651 nets are routed over a macro at some point::

   violation type: Horizontal congestion
        srcs: net:cap_data\[184\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (855.6000, 489.9000) - (862.5000, 496.8000) on Layer -

A net over a 417 um macro adds about 60 gcells of overflow, so the total is
dominated by a thousand or so nets that the detailed router cannot route at
all, rather than by the band's own shortage.

Nets over the macros
--------------------

On place-8, the nets over the macros were sorted by where their pins lie.
Channels were split into a mouth (within 120 um of the band) and a deep part.

=============================================  =====
Pins of the net                                Nets
=============================================  =====
deep in two different channels                 455
band and a channel, or band alone              282
band and one deep channel                      224
other                                          86
=============================================  =====

Most of the first group join a read channel to the neighbouring write channel.
Each bit of the row select has inputs from capture registers at the same
height in two read channels, so the placer, which counts straight wires, puts
the gate between them in the write channel, and the net then crosses a macro.
The other groups are nets from the band that leave it over a macro because
its horizontal tracks are full.

Placements compared
-------------------

Each row is placed from the same netlist and judged by a three-iteration
global route (the proxy of runs/route-3.rst). Band density is the floorplan
check's figure, whose limit is 60%.

=====================================  ========  =========  ===========  =========  =========
Placement                              Band      Setup at   Proxy        Over       Nets over
                                       density   3_4 (ns)   overflow     macros     macros
=====================================  ========  =========  ===========  =========  =========
place-8, channels open 350 um          59.5%     +0.760     48,526       21,951     1,154
place-12, channels open 100 um         63.4%     +0.534     38,740       16,485     884
place-13, channels closed              65.1%     +0.099     38,631       15,040     717
place-14, read channels open           58.7%     +0.782     53,921       21,654     1,169
place-15, capture at channel mouth     59.6%     +0.503     48,615       24,182     1,346
=====================================  ========  =========  ===========  =========  =========

Over-macro figures are in the report's units (overflow summed per gcell). A
fifth placement, with the read channels open 350 um and the write channels
closed, gave a band density of 62.5% and was not routed.

Closing the channels lowered the proxy by a fifth, but pushed the band over
the 60% limit. place-12 was then routed in full after its clock tree, and
overflowed by 101,093 (met1 44,403, met2 31,463, met3 16,347, met4 8,880),
against 75,969 for place-8. The proxy therefore did not rank the two
correctly, and channel openings are not a lever on their own. place-15 kept
the capture registers in rows at the mouth of each read channel, with only
the unregistered read data in the channel. Its over-macro nets were then
nearly all band detours.

Result
------

The flow keeps place-8's channels. In every placement the band overflows
where the packer stands (x = 1,800 to 2,300 um), and the nets that cannot
cross it there go over the macros. No setting of the channels both keeps the
band below 60% and removes those detours, which leaves the west-east traffic
of design review row D4 as the cause. The experiment placements are not part
of the flow. The proxy was not compared with a full route for place-13 to
place-15.
