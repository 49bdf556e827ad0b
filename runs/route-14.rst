route-14: the repaired RTL from synthesis to sign-off in one clean clone
=========================================================================

route-14 lays out the RTL after six repairs: the lost flags, deskew after a
relock, the first reads after rst_reg_n, the table hand-over and the register
port against reset races, and each elastic buffer end's reset. It is the
first run of this outline in which every stage, from synthesis to sign-off,
ran in one clean clone with an empty HOME and an empty build folder. Earlier
product runs took their stages up to detailed routing from a copied build
folder.

The clone was made at a1ff764 and ran ``make THREADS=12 signoff``. The ECO
stage stopped twice (below). The clone was then brought to 370d996, whose
later commits change only the ECO stage's route, tests, documents and
``make sram-pin-slew``. The stages up to detailed routing did not run again,
since their inputs' content is unchanged, and ``make THREADS=12 signoff``
ran the ECO stage, the final stages, sign-off and the own checks.

Stage times on 12 threads: synthesis 142 s, global placement 643 s, clock
tree 212 s, global route 692 s, detailed route 4,806 s, ECO 912 s, final
75 s.

Synthesis and placement
-----------------------

Synthesis gives 41,512 standard cells and the ten macros, about 700 more than route-12's RTL. The repairs add
synchronizers and the reset of the 137 status snapshot flops. The floorplan
stage reports a starting utilization of 44.8% with the macros counted, as
before. The global route has no overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1           1304456        226270           17.35%             0 /  0 /  0
  met2           1091278        208033           19.06%             0 /  0 /  0
  met3            792645         96719           12.20%             0 /  0 /  0
  met4            508601         38339            7.54%             0 /  0 /  0
  Total          3696980        569361           15.40%             0 /  0 /  0

The routing stage reached 24 faults after its 64 iterations. Its antenna
round found 96 nets and put in 558 diodes, and the second route ended at 49
faults with 14 antenna nets left.

ECO stage
---------

The ECO stage's first route stopped at iteration 0:

::

  [ERROR DRT-1231] Pin u_status.status_events\[0\]$_DFF_PN0_/RESET_B does not have access point

The flop and its net, net23095, were unchanged by the repairs and kept their
wires. A fresh router on the routing stage's own database stopped in the same
way, so the fault lies in how the router reads back that kept wire, not in
the repairs. pin_access before the stage's global route (94eb68d) did not
change it, and was taken out. With net23095's wire taken up, the route went
through. The stage now runs the router under ``tee``, reads the pin from its
log on DRT-1231, takes up that net's wire and routes again, at most five
times (370d996). In route-14 it took up net23095 once.

The stage's repairs on the extracted layout:

- diodes at the 14 antenna pins of the input route;
- 60 input and 262 output port buffers;
- repair_design: 278 buffers and 173 cells resized, then 7 stacked repeaters
  taken out;
- repair_timing: 4 cells resized for setup and 26 hold buffers.

633 cells were added and 1,597 nets routed again, with the 39 trunk nets.
The router reached 24 faults at iteration 8.

======================  ==================  ==================
Extracted, ss           input route         after the stage
======================  ==================  ==================
setup                   -0.139 ns           -0.330 ns
setup TNS               -0.958 ns           -2.040 ns
hold                    +0.040 ns           +0.040 ns
router faults           49                  24
antenna nets            14                  66
======================  ==================  ==================

The resizer read +0.114 ns after its repairs, on the extracted parasitics
with placement estimates for the nets it changed. The route then lost
0.444 ns. The worst path, u_read_side.g_demap[1].u_demap.result_count[1] to
u_read_side.u_packer.g_beat[4].g_group[4].stored[14], runs through 27 cells of
the packer's select logic, 14 of them placement buffers, and its capture
clock arrives 0.293 ns before its launch clock (2.265 against 1.972 ns at
ss). route-13's worst path ran through the same logic from the packer's head
pointer.

Sign-off
--------

``make signoff``:

::

  OPEN  antenna      0 of 1 items passed
  OPEN  electrical   15 of 19 items passed
  OPEN  slack        44 of 45 items passed
  OPEN  clocks       38 of 40 items passed
  OPEN  routing      4 of 7 items passed
  OPEN  lvs          9 of 10 items passed
  OPEN  drc          3 of 4 items passed
  SIGNOFF OPEN raritan_dmr (not signed off): 21 passed; open: routing, antenna,
  drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults, record

Worst slack per mode and corner, extracted, with OCV:

=====  ============  ==========  ==========
Mode   Corner        Setup (ns)  Hold (ns)
=====  ============  ==========  ==========
func   ss_100C_1v60  -0.330      +0.349
func   tt_025C_1v80  +3.111      +0.111
func   ff_n40C_1v95  +4.160      +0.033
shift  ss_100C_1v60  +2.839      +0.349
shift  tt_025C_1v80  +3.968      +0.072
shift  ff_n40C_1v95  +4.368      +0.033
=====  ============  ==========  ==========

===========================  ==================================  ==================================
Check                        route-13 (run l)                    route-14
===========================  ==================================  ==================================
slack                        setup -0.107 ns, 6 endpoints        setup -0.330 ns, 9 of 22,794
                                                                 endpoints, TNS -2.04 ns
routing                      17 met4 spacing, 4 short markers,   21 met4 spacing, 3 short markers,
                             4 shorts                            3 shorts
lvs                          4 shorts                            3 shorts: din0[18] to the
                                                                 unconnected dout0[6] on banks
                                                                 5, 8 and 9
drc                          17 m4.2                             21 m4.2, at SRAM pin edges     
antenna                      55 nets                             66 nets
electrical                   181 slew misses at ss (worst        173 slew misses at ss (worst
                             1.705 ns), 29 at tt, 1 at ff        1.557 ns at place24195/A), 8 at tt,
                                                                 none at ff; no capacitance miss
clocks                       clock pin slew at tt 431.75 ps,     429.64 ps, 4,355 of 9,662 pins
                             4,325 of 9,638 pins
===========================  ==================================  ==================================

IR drop is 0.04% (0.653 mV on VPWR), an estimate on the typical-only SRAM
model. Sign-off reads 41,512 standard cells after synthesis and 4.00 m of
signal wire. The own checks under ``make signoff``: the scan shift through all
twelve chains, the floorplan check, the latency check (51 of 51), the
four-state reset check and the reset-domain check pass. The clock report
fails on core_clk: 3.997 ns to its latest register at ss and 0.930 ns of
skew, against 4.634 and 1.710 ns on route-13; its skew at tt (0.495 ns) and
its clock-path slew (0.727 ns) now meet their limits (runs/clock-report.rst).
The route-14 tree was built by the same stage as route-13's; the change comes
with the new placement, and was not traced further.

``make sram-pin-slew`` fails at every corner, since no SRAM address pin lies
within the 0.04 ns where the macro's tables end:

::

  ss_100C_1v60 addr0 pins 90 over_table 90 worst 0.854 at u_ring.u_bank1.u_sram/addr0[6]
  ss_100C_1v60 addr1 pins 90 over_table 90 worst 0.795 at u_ring.u_bank8.u_sram/addr1[5]
  ss_100C_1v60 wmask0 pins 40 over_table 0 worst 0.002 at u_ring.u_bank5.u_sram/wmask0[3]
  tt_025C_1v80 addr0 pins 90 over_table 90 worst 0.571 at u_ring.u_bank1.u_sram/addr0[6]
  ff_n40C_1v95 addr0 pins 90 over_table 90 worst 0.399 at u_ring.u_bank1.u_sram/addr0[6]

addr0 is one bus from the ring write to all ten banks. Its worst pin, at
0.854 ns, is also over the SDC's 0.75 ns that the waiver holds these pins
to. Whether sign-off's 173 slew misses count it was not read.

``make handoff`` built every view. Both mode files keep the reset pins'
exceptions::

  set_max_delay -ignore_clock_latency -from [list [get_ports {rst_core_n}] ... [get_ports {rst_reg_n}]] 10.0000
  set_false_path -hold -from [list [get_ports {rst_core_n}] ... [get_ports {rst_reg_n}]]

The hand-off check leaves one finding: the ss Liberty model's clock offsets
spread 0.061 ns away from the clock report's (it exceeds the model by 0.148
to 0.209 ns at ss).

The routed layout is runs/route-14.png, written by flow/image.tcl from the
final database and reduced to 40% with ImageMagick.

Not checked
-----------

The ECO stage was not run again to win back the 0.444 ns that its route lost,
and no stage of route-14 has an antenna round after the ECO stage's route.
