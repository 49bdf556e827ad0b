place-1: first placement of the full design
===========================================

The first synthesis of the full RTL (DEMAPPERS = 4) gave 59,167 cells and
0.486 mm2 of standard cells beside 2.845 mm2 of macros. The floorplan script
sized the core from the 45% rule and placed the design. The floorplan check
passed: utilization 45.1% at the start of placement and band density 56.4%.

Setup on core_clk failed by 3.77 ns after repair; the other clocks met.

::

   clock core_clk  setup slow endpoints  19362  wns   -3.769 ns  tns    -88.408 ns
   clock core_clk  hold  fast endpoints  17120  wns    0.054 ns  tns      0.000 ns
   clock reg_clk   setup slow endpoints   4261  wns    2.597 ns  tns      0.000 ns

Every violating endpoint lay in the walker (credit, minislot_remaining,
valid_per_minislot, position_row) apart from one demapper product register.
The worst path was 16.0 ns of logic in one cycle: the position register, the
pilot parity select, the read's LLR and sample counts, the codeword-end
compare, the read's charge, the credit compare, the issue decision and back
into the position and credit registers. A second path ran through the pilot
popcount that counted the samples left in a minislot.

Fix: the walker was split into a position stage, which fills a two-entry queue
with reads whose counts are already computed, and an issue stage that owns the
credit and the codeword count. The last read of a grant is found at grant
setup, so the popcount went away. The demapper's scale register was
duplicated per axis to halve its fanout. The result is place-2.

============================  ===========  ===========
Figure                        place-1      place-2
============================  ===========  ===========
core_clk WNS                  -3.769 ns    +1.531 ns
core_clk TNS                  -88.41 ns    0
worst path, logic             16.0 ns      10.4 ns
design area                   3.532 mm2    3.526 mm2
============================  ===========  ===========

Not checked in this run: clock trees, routing, and the shift mode's hold
with a built tree.
