extract-1: extraction re-encodes the layout that the rounds write
=================================================================

rtl-1's sign-off failed its parasitics check on one net::

   fail ss_100C_1v60: 1 of 50357 loaded nets have no or partial parasitics
   (unrouted or open?): net19260

The round's test for open nets, which reads the annotation report of its own
session, had not seen it. This record finds where the net opened.

Where the net opened
--------------------

flow/spef_opens.py reads a SPEF file and lists each net whose resistor network
leaves a pin apart from the others. On rtl-1's files (clean clone of 09aaf69):

============================================  ============================
SPEF (slow corner)                            open nets
============================================  ============================
first round, after its route (5_3)            0 of 50,312
second round, before its repairs (5_4)        0 of 50,312
second round, after the splice (5_4)          1: net19260
sign-off's extraction of the final layout     1 of 50,351: net19260
============================================  ============================

In the last two, pin _54287_/B1 (SPEF node 89943:B1) is joined by one
resistor to a node that joins nothing else.

The net's DEF text is the same in a DEF written from the first round's layout,
in the second round's patched DEF and in its spliced DEF. It differs in
6_final.def, which is written from the session that read the spliced DEF and
extracted it. The wire was re-encoded there.

What extraction does to the layout
----------------------------------

A session read the routing stage's layout (5_2_detail_route.odb of rtl-1) and
wrote its DEF three times, with 2 threads:

========================================  =====================  ==========
DEF written                               nets that differ        size
                                          from the first
========================================  =====================  ==========
after read_db                             none                   88.5 MB
after check_antennas                      0 of 49,888            88.5 MB
after extract_parasitics                  49,859 of 49,888       49.3 MB
========================================  =====================  ==========

Extraction orders the wires of every routed net again (odb's orderWires) and
writes the new encoding into the database. A public OpenROAD bug report
describes the same fault: "extract_parasitics corrupts the routing it
measures: odb::orderWires() re-encode is not geometry-preserving", in which
a DRC-clean route gets 599 violations after extraction.

In the flow, the first round and each later round extracted in the session
that then wrote its layout. So the final layout held wires re-encoded three
times: after the first round's route, by the second round's extraction before
its patched DEF, and by the extraction of the spliced layout. Sign-off then
extracts it once more.

Change
------

- flow/extract.tcl extracts a database at a list of corners and writes SPEF
  only. The rounds write their layout to a temporary database, extract it in
  that session of their own, and read the SPEF files back. No stage writes a
  layout from a session that has extracted it.
- After each round, and before the repairs of the second and third rounds,
  flow/spef_opens.py lists the open nets of the extraction. The later rounds
  route those nets again, along with the nets that the annotation report
  finds partially annotated.

The first clean run with the change, rtl-3, stopped in the second round::

   [ERROR ODB-0390] order_wires failed: net net19028, shorts to another term
   at wire point (1219690 773330)

The round had inserted its 362 diodes, each at first at its gate's pin and
legalised only with the repairs, and the extraction of its input route
then ran in a session of its own, where orderWires checks every net. The
round now extracts its input route before it inserts the diodes. The nets
that take a diode are routed again in any case, since their pins change.

Checks
------

- The new extraction, run on rtl-1's first-round layout in a session of its
  own, gives the same timing as that round's own extraction: setup -6.270 ns,
  hold +0.024 ns and TNS -251.332 ns.
- flow/spef_opens.py finds net19260 in sign-off's SPEF, and the name it gives
  is found in the final database. The script stops with an error on a file
  with an unreadable line and on an empty file.

Run rtl-3 is the first clean run with the change (runs/rtl-3.rst).
