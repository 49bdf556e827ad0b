eco-3: the ECO session's parasitics, diodes and shift-mode repairs
==================================================================

eco-1 left three classes that its ECO stage did not repair: the reset
recovery and the scan input holds of shift mode, and the lane input holds at
ss_100C_1v60, which the session did not see. eco-3 finds the cause of the
last, adds the two shift-mode repairs and gives the stage its first antenna
repair. It ran the ECO stage (flow/eco.tcl) twice side by side from route-6's
detailed route under make with 7 threads each, without port buffers (eco-3)
and with them (eco-3p), and then `make signoff` on each.

The session's clock parasitics
------------------------------

eco-1's session read more than 1,000 warnings of this kind back from its own
SPEF::

   [WARNING STA-1652] .../5_3_eco_before_slow.spef line 216669, pin core_clk_leaf_35:167 not found.

1,527 nets carry the name of an instance: the clock tree's nets share their
buffers' names (core_clk_leaf_35), as do the repair's wire buffers. The reader
takes `core_clk_leaf_35:167`, an inner node of the net, for pin 167 of the
buffer and drops it, so those nets lose part of their RC network. An STA
session on eco-1's final database, extracted at maximum RC and read at the
slow corner, compared both ways:

==================================  ======================  ======================
Figure at ss_100C_1v60 (func)       SPEF as written         nets renamed first
==================================  ======================  ======================
STA-1652 warnings                   more than 1,000         0
core_clk setup WNS                  -5.614 ns               -5.761 ns
lane_clk0 hold WNS                  +0.436 ns               -0.666 ns
capture clock at a core register    2.538 ns                5.697 ns
==================================  ======================  ======================

With the nets renamed the session gives sign-off's -5.761 ns. The stage now
gives every such net a suffix while it writes and reads the SPEF, and its own
name back after. Its first readings in eco-3 were then -8.407 ns of setup and
-1.533 ns of hold, both equal to route-6's sign-off figures, where eco-1's
session had read -8.460 and -0.090 ns.

Changes to the stage
--------------------

* **Antenna diodes.** check_antennas on the input route listed 765 nets and
  938 gate pins over a ratio. Each such pin gets a sky130_fd_sc_hd__diode_2
  placed at the pin and legalised with the repairs' cells, inside its gate's
  fence.
* **Shift mode.** After the func setup repair, a second setup repair runs with
  test_mode set, so that the reset paths that shift mode times against 10 ns
  (rst_core_n through the test bypass to every core register) are repaired.
  The hold repair gives the twelve scan inputs shift mode's budget (minimum
  input delay 0 against each chain's clock, read from constraints/shift.sdc).
* **Port buffers** (eco-3p only): buffer_ports with
  sky130_fd_sc_hd__buf_2 ahead of the repairs, as in eco-2.
* **Legalisation reach.** The first attempt stopped in legalisation::

     [INFO DPL-0035]  u_tables.g_exclude\[12\].u_entry_b.q\[7\]$_DFF_P_
     [ERROR DPL-0036] Detailed placement failed.

  A resized flop in a full fence found no site within the placer's default
  reach of 500 sites and 100 rows. The reach is now 1,000 um across and
  200 um up or down, and every cell then placed at the first try.

Repairs and route
-----------------

==================================  ======================  ======================
Step                                eco-3                   eco-3p
==================================  ======================  ======================
port buffers                        none                    37 input, 262 output
repair_design                       1,181 slew, 17 cap;     1,169 slew, 17 cap;
                                    821 resized, 133        815 resized, 124
                                    buffers                 buffers
setup repair, func / test_mode      435 / 336 endpoints     435 / 336 endpoints
hold repair                         94 endpoints, 110       102 endpoints, 112
                                    buffers                 buffers
antenna diodes                      938                     938
cells added                         1,232                   1,524
router markers after detailed       280,319                 300,286
routing
stage time                          4,400 s                 4,477 s
==================================  ======================  ======================

Sign-off
--------

==================================  ======================  ======================  ======================
Figure (sign-off)                   eco-1                   eco-3                   eco-3p
==================================  ======================  ======================  ======================
setup func ss                       -5.761 ns (247)         -8.040 ns (298)         -7.898 ns (245)
recovery shift ss                   -4.456 ns (596)         -2.756 ns (270)         -2.499 ns (808)
hold func ss / tt / ff              -1.590 / -0.164 /       -0.684 / -0.829 /       -0.986 / -1.054 /
                                    -0.173 ns               -0.646 ns               -0.808 ns
hold shift ss                       -4.037 ns               -0.684 ns               -0.986 ns
slew / capacitance pins at ss       1,686 / 88              1,921 / 105             1,895 / 101
ports without a buffer              178                     178                     0
antenna nets                        702                     258                     284
LVS shorts                          1,469                   1,494                   1,398
router faults (checker)             38,556                  38,405                  39,244
DRC violations (kit deck)           80,394                  93,880                  95,277
==================================  ======================  ======================  ======================

What moved:

* The scan input holds of shift mode are gone (-4.037 ns before); the worst
  hold in both modes is now the write data into bank 5
  (`u_ring_write.wr_data[30]` to `u_ring.u_bank5.u_sram/din0[30]`), a path
  the route changed after its repair. The lane input holds are repaired.
* Shift recovery rose from -4.456 to -2.756 ns.
* Antenna nets fell from 702 to 258 and 284. Those left are on nets that the
  new route made longer, and on SRAM inputs whose ratio is many times the
  limit (net22088 into bank 1, ratio 13,099 against 3,236), which one diode
  cannot mend.
* DRC rose from 80,394 to 93,880 and 95,277, with about 1,200 more cells
  and every net routed again.
* Setup fell to -8.040 and -7.898 ns, on the grant queue's read pointer. Its
  worst path runs through `wire24737` (sky130_fd_sc_hd__clkbuf_1 driving
  433 fF, 7.9 ns of slew and 5.6 ns of delay). The repairs had been made on
  route-6's wires, and then every net was routed again: the new route sent this
  net over the macros, and no repair saw it. eco-1's -5.761 ns came from the
  same kind of reroute, so the spread of 2 to 3 ns between eco-1, eco-2,
  eco-3 and eco-3p is the reroute's, not the repairs'.

Both sign-off runs gave SIGNOFF OPEN with 21 checks passed, the same seven
checks open as on eco-1 (runs/eco-3-signoff.txt for eco-3p). The own checks
of `make signoff` ran on eco-3p only: scan shift through all twelve chains, the
floorplan check, the latency cases and the four-state reset check passed, and
the clock report failed on its figures (runs/clock-report.rst), with core_clk
at 8.207 ns and 3.290 ns of skew at ss against eco-1's 6.967 and 2.072 ns,
since the clock nets were routed again too. `make handoff` gave 0 findings on
eco-3p.

This is the cause that the next round (runs/eco-4.rst) addresses: a repair
on the wires that actually stand, routing only the nets it changes. The flow
keeps eco-3p's first round (port buffers in), since it clears the port buffer
item and its other figures are within the reroute's spread.
