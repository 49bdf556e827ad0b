route-6: read columns, new packer and unit slabs through sign-off
=================================================================

route-6 routes place-16 (runs/place-16.rst) with the spine tree of
runs/cts-fishbone.rst. It ran under make with 8 threads, from the clock tree
to `make signoff`.

Global route
------------

The first attempt kept the spacing rule on the spine's seven nets. After its
30 rounds the router dropped one of them and started its rounds again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_root_buffer

With overflow left, that would have cost seven times 30 rounds, so the
attempt was stopped and the stage again takes every rule off (design review
row D6). The route then ended in 19 minutes with::

   met1            299713        235589           78.60%             7 /  2 / 25897
   met2            286908        259099           90.31%             2 / 11 / 27835
   met3            211889        134067           63.27%             7 /  2 / 3946
   met4            132391         65329           49.35%             2 /  7 / 3694
   Total           930901        694084           74.56%            18 / 22 / 61372
   [INFO GRT-0018] Total wirelength: 6750704 um

==================================  =============  =============
Figure                              route-5        route-6
==================================  =============  =============
global overflow                     73,314         61,372
met1 / met2 overflow                34,026 /       25,897 /
                                    25,694         27,835
wire length                         7.22 m         6.75 m
overflow over the macros            76%            87%
worst band line (placed nets)       108.8%         96.7%
nets in two channels of one row     799            603
==================================  =============  =============

The band itself overflows little (1,052 in the congestion report's gcells,
against 25,299 over the macros). Its met1 to met4 are nearly full, with met2
at 90% of its derated capacity, so the router sends nets over the macros,
where every layer up to met4 is blocked, most of them within 300 um of the
band on either side. Overflow is spread along the whole width, 1,700 to 3,100
a 200 um column, and highest at x = 2,000 to 2,400 um beside the packer.
Repair and antenna repair were skipped, since the route overflows, and
setup on the detoured global-route parasitics was -5.134 ns (TNS -422.5 ns)
with hold at -0.994 ns.
