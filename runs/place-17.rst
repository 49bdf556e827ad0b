place-17: cells on nets across a macro moved into the band
==========================================================

route-6's global route overflowed by 61,372, 87% of it over the macros. Its
congestion report lists the first 20,000 overflowing gcells. Read by net, the
overflow over the macros in that list is carried as follows:

==========================================  ==========  ======
Nets                                        Overflow    Share
==========================================  ==========  ======
nets made by buffer insertion (netN)        16,706      67%
named nets (read data, write data, clocks)  6,828       27%
other nets between synthesized gates        1,508       6%
==========================================  ==========  ======

619 of those 705 buffer nets (14,250 of the 16,706) are driven by buffers
that the timing-driven passes of global placement inserted and kept. The
9,573 such buffers (named place*) are all from that stage. The first pass ran
at an overflow of 0.635, found 5,578 slew violations and buffered them, and
the placer then moved the buffers into the channel ends and row ends, where
density was lowest. Chains of
them hop from one channel to the next across a macro, for example::

   net22717: place22717/X (buf_12 at 1,913, 1,338 um, in the channel north of
             bank 3 and 4) to _44068_/A1 and _43829_/B2 (in the band at x 1,405 um)

At detailed placement 604 nets joined cells in two channels of one macro row,
against the plan's none.

Change tried
------------

Two changes were made together in an experiment branch:

* the timing-driven passes of global placement kept no buffers
  (`-keep_resize_below_overflow 0.0`), so that repair after placement buffers
  the final placement;
* after global placement and again before legalisation, every movable cell on
  a net joining two channels of one row was moved to the band edge beside it,
  except the bank and read column registers.

It ran under make with 8 threads from the floorplan of route-6 to detailed
placement, and was stopped at the clock tree.

Result
------

==================================  =====================  =====================
Figure at detailed placement        place-16               place-17
==================================  =====================  =====================
cells moved to the band edge        none                   2,351 and 877
buffers inserted by repair          613 (after 4,739 kept  8,174 and 793
                                    by placement)
band density after global place     58.1%                  55.2%
nets in two channels of one row     604                    100
worst band line                     95.5% (x 1,945 um)     140.5% (x 2,345 um)
lines at 80% or more                17                     41
setup (estimated)                   +0.743 ns              -6.712 ns
                                                           (TNS -257.6 ns)
hold (estimated)                    +0.007 ns              +0.073 ns
design area                         3.503 mm2              3.582 mm2
==================================  =====================  =====================

The nets across a macro fell from 604 to 100, but the cells that carried them
now stand in the band. Most came from the east row end, where the packer's
output stage sits beside the LLR pins, so the band's east end took the load
(1,464 nets against 1,042 free tracks at x = 2,345 um). Setup failed by 6.7 ns
on the demappers' scale multiply
(`u_read_side.g_demap[2].u_demap.scaled_q2[9]`), whose cells were pulled apart.
The attempt was stopped before the clock tree, and neither change is part of
the flow.

What the run shows
------------------

The channels and row ends do not add routing capacity to the band. A cell
placed there frees area in the band, but every net between it and the band
still crosses the band's vertical lines or the channel's few vertical tracks.
At detailed placement on place-16, the nets across the line at x = 1,945 um
were sorted by their extent in x:

=================  ======
Extent in x        Nets
=================  ======
under 50 um        164
50 to 200 um       346
200 to 500 um      464
over 500 um        79
=================  ======

Nearly half of them are the packer's and demappers' own nets of 200 to 500 um,
so the traffic is internal to the east units and not a placement artefact.
Moving cells between the band and its side areas trades nets over the macros
for nets across the band, one for one.

The band's horizontal tracks are on met1 and met3 only. Across its 331 um,
met3 has 487 tracks, and the router's 1,042 to 1,099 free tracks per line
count the rest on met1, where the cells' pins and rails lie. route-6's
detailed route put 1.60 m of wire on met1 against 0.93 m on met3, and the kit
deck found 31,724 met1 spacing violations. With 745 to 1,053 placed nets
across the lines sampled from x = 1,200 to 2,100 um, the band needs about
twice met3's tracks,
so it routes only with less west-east wire or a taller band. This is the fourth attempt at routing
capacity, after runs/route-4.rst, runs/route-5.rst and runs/route-6.rst.
