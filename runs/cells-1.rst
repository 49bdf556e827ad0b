cells-1: three attempts at the cell count
=========================================

The specification's figure is about 38,000 standard cells. The flow's synthesis
(``make synth``, ABC's speed script, RTL of d8ed6a4 with ``DEMAPPERS`` = 4)
gives 44,956 cells and 481,876 um2 of cell area before scan. The plan corrected
its estimate to about 48,000 cells at four demappers. This record measures
where the cells are and makes three attempts at the count, each aimed at a
cause found in the breakdown. None of them is part of the flow, and the RTL and
flow/config.mk are unchanged.

Method
------

``scripts/synth_size.tcl`` runs the flow's synthesis steps in yosys (the
tt_025C_1v80 Liberty, the kit's don't-use list, ``-noabc -nofsm``, ABC with a
13,333 ps target) and writes the netlist and ``stat`` of one variant. Its
variables select the variant: ``SIZE_KEEP`` keeps modules whole so that each is
counted alone, ``SIZE_SLANG_ARGS`` overrides parameters, ``SIZE_SOURCES`` takes
other RTL and ``SIZE_ABC_SCRIPT`` another ABC script. It gives 45,041 cells
where ``make synth`` gives 44,956 (the same flops, a different ABC mapping of
0.2% of the logic), so every before-and-after pair below comes from the script.
``scripts/cell_kinds.py`` sorts a ``stat`` report by module and by kind of
cell, with areas from the Liberty. After ``make synth`` (which writes the SRAM
views), a variant is measured with::

   FLOW_HOME=/opt/orfs/flow SIZE_OUT=build/size/units \
     SIZE_KEEP='dmr_demap$* dmr_packer$* ...' yosys -c scripts/synth_size.tcl
   python3 scripts/cell_kinds.py build/size/units/stat.txt \
     /opt/orfs/flow/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

For timing, each netlist was taken through ``make floorplan`` in its own
``FLOW_DIR`` (floorplan, scan replacement, pins and grid), and
``scripts/synth_timing.tcl`` read the result at ss_100C_1v60 and ff_n40C_1v95
in func mode (``STAGE_INPUT=DIR/2_4_pdn.odb openroad -exit
scripts/synth_timing.tcl``, with ``FLOW_HOME`` and ``PDK_ROOT`` set). No cell
is placed, so these figures have no wire load. The reset and enable nets, which
ABC does not buffer and placement repair does, decide the worst slack of the
whole design (-9.215 ns on a reset net with 1,150 loads, and -4.301 ns for
core_clk at the load enable of the status snapshot registers). The tables
therefore also give the worst slack into the registers that a change touches.

Where the cells are
-------------------

Each unit was kept whole (``SIZE_KEEP`` set to the unit modules), which gives
45,692 cells, against 45,041 flat, because synthesis merges no logic across unit
boundaries.

===========================================  ========  ========  ============
Plan unit (module)                           Planned   Measured  Area (um2)
===========================================  ========  ========  ============
lane_rx, x4                                  1,600     760       8,858
lane_fifo, x4                                2,000     1,778     31,898
deskew                                       800       108       1,378
ring_write                                   2,500     1,914     17,679
ring, x10                                    1,500     341       6,510
ring_read (grant queue, walker, read         6,500     6,724     99,615
columns, read skid, dmr_tables)
demap, x4                                    10,000    16,020    118,519
packer                                       8,000     14,668    144,495
regs (dmr_regs, dmr_status_xfer)             5,500     3,076     56,464
top level (reset and lock synchronizers)     none      303       5,438
total                                        38,400    45,692    490,854
===========================================  ========  ========  ============

The demappers and the packer hold 30,688 cells, 12,688 more than planned, while
the other units together stay 5,396 below their plan. In the flow's own netlist
the cells fall into these kinds:

===============================  ========  ============
Kind (flow netlist, 1_synth.v)   Cells     Area (um2)
===============================  ========  ============
flip-flops                       9,626     231,570
clock gates                      273       5,465
buffers                          3,000     11,709
inverters                        816       3,063
multiplexers                     5,703     74,290
xor, xnor and majority           4,618     43,881
other logic                      20,918    111,891
tie cells                        2         8
total                            44,956    481,876
===============================  ========  ============

Of the 3,000 buffers, 2,164 are clkbuf_1 and 608 buf_1, which ABC's speed
script inserts for fanout (``buffer -c``). They are 6.7% of the cells and 2.4%
of the area. Each demapper holds 4,005 cells. 270 of them are flops, and most
of the rest form the twelve scale multipliers (one per bit level and axis, from
8 x 9 bits down to 4 x 9 bits), among them 912 xor, xnor and majority cells.
The packer holds 2,070 flops, 3,542 multiplexers and 1,230 buffers, and
runs/packer-1.rst breaks its logic down further.

Attempt 1: two demappers
------------------------

``DEMAPPERS`` is the plan's sizing parameter, and two is the allowed value
below four. The script ran with ``SIZE_SLANG_ARGS="-G DEMAPPERS=2"``, and the
read side's testbench ran at two and four demappers (``DEMAPPERS_LIST="2 4"
tests/latency/run.sh``)::

   PASS full_rate DEMAPPERS=2
     FIGURE drain_cycles 4614
   PASS full_rate DEMAPPERS=4
     FIGURE drain_cycles 3465

=================================  ============  ============
Figure                             DEMAPPERS 4   DEMAPPERS 2
=================================  ============  ============
cells                              45,041        29,939
cell area (um2)                    481,852       368,826
flip-flops                         9,626         8,648
drain of a 4096-QAM frame          3,465 cycles  4,614 cycles
worst read-to-port latency         12 cycles     12 cycles
=================================  ============  ============

Two demappers remove 15,102 cells. About 8,000 of them are the two demappers
themselves, and the rest lie in the units that ``DEMAPPERS`` sizes (packer,
read skid and read columns), which were not counted one by one. The drain takes
4,614 cycles against the specification's 3,500, because 9,216 samples at two a
cycle need 4,608 cycles. The attempt misses the drain limit and is not taken.

Attempt 2: no buffering in ABC
------------------------------

ABC's buffers are sized for a load estimate without wires, and placement
repairs every net again on its real wire. On place-16, 4,739 buffers came from
the timing driver of global placement and repair added 613 (runs/place-17.rst).
The script ran with the speed script less its ``buffer -c`` line (``sed
'/^buffer -c$/d' $FLOW_HOME/scripts/abc_speed.script``), which keeps the
mapping and the sizing.

=======================================  ============  ============
Figure                                   speed script  no buffer -c
=======================================  ============  ============
cells                                    45,041        42,077
buffers                                  3,019         55
cell area (um2)                          481,852       471,113
core_clk worst slack at floorplan        -4.301 ns     -23.813 ns
TNS at floorplan, every group            -13,593 ns    -100,070 ns
pins over the slew limit                 10,720        45,251
=======================================  ============  ============

The first column's timing is that of the flow's own netlist. Without its
buffers the netlist loses 2,964 cells, but every net of high fanout drives its
loads directly, so four times as many pins exceed the slew limit and core_clk
reaches -23.8 ns before any wire. Placement would put the buffers back and
more, so the count after placement would not fall, and the timing-driven
placement would start from a far worse netlist. The attempt lowers only the
synthesis figure and is not taken.

Attempt 3: fewer scale multipliers
----------------------------------

Each bit metric obeys L(k+1) = 2^(7-k) - \|L(k)\|, and the scale S is never
negative, so the scaled metrics obey P(k+1) = S 2^(7-k) - \|P(k)\| exactly.
Each product equals the one that a multiplier gives, so the floor division by
32 and the saturation see the same value. Three forms were synthesized:

* a: stage 4 multiplies I and Q by S, and stage 5 derives P2 to P6 from P1 in
  five steps;
* b: as the RTL, but stage 4 also multiplies I and Q by S, and stage 5 derives
  P2 from P1 in one step;
* c: stage 4 multiplies L1 and L3 by S, and stage 5 derives P2 from P1 in one
  step and P4 to P6 from P3 in three.

Each keeps the demapper's three stages and ports, so the read-to-port latency
does not change.

=================================  ==========  ==========  ==========  ==========
Figure                             RTL         a           b           c
=================================  ==========  ==========  ==========  ==========
multipliers per demapper           12          2           12          4
cells                              45,041      40,754      43,281      41,975
cell area (um2)                    481,852     449,405     471,139     460,823
flip-flops                         9,626       9,490       9,650       9,610
stage 4 worst slack (ns)           +6.094      +1.196      +3.630      +2.544
stage 5 worst slack (ns)           +3.252      -2.707      +3.288      +2.353
=================================  ==========  ==========  ==========  ==========

Form a removes 4,287 cells, and the four demappers kept whole fall from 16,020
to 11,476 cells, but its five steps of 17-bit add and compare leave stage 5 2.7
ns short at the slow corner before any wire::

   u_read_side.g_demap[2].u_demap.scaled_i6[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.452   15.159   -2.707 (VIOLATED)

Form c divides the chain at L3 and keeps 2.4 ns in both stages for 3,066 fewer
cells. Form b removes only 1,760. Function was checked for each form:

* the unit testbench (tests/unit/demap, 65,808 cycles with random stalls) and
  its comparison with the reference model (45,355 results) passed;
* a comparison testbench drove the RTL's demapper and the new one with every
  scale, bits per axis and I value, with Q set to I xor 5A so that each axis
  takes all 256 values (393,216 inputs), and found no difference. With P6
  changed in form a, it found 63,424;
* ``tests/latency/run.sh`` at four demappers (nine cases, drain 3,465 cycles,
  worst latency 12 cycles) and the read side's testbench
  (``tests/read_side/run.sh``, eight cases) passed with forms a and c.

Outcome
-------

No attempt reaches 38,000 at four demappers. Two demappers do, but miss the
drain limit. Removing ABC's buffers moves cells from synthesis to placement.
Form c of attempt 3 is the one to take into the flow at the next RTL change. It
keeps the function exactly, leaves about 2.4 ns of slack in both stages before
wires, and brings synthesis to about 42,000 cells, which still misses 38,000.
It changes the demapper's stage registers, so doc/units.rst (read pipeline) and
the design review need the change, the whole layout is rebuilt from synthesis
(about 4 h of machine time), and every timing, routing and clock figure moves.
The 21,029 um2 (4.4%) of cells that it removes come from the demappers, which
stand in the band's east slab, where the route overflows (runs/place-16.rst).
Its effect on the overflow has not been measured.

The three forms are kept as patches against the RTL in runs/cells-1/
(demap_form_a.patch, _b and _c), with the comparison testbench and the changed
P6 (demap_form_a_mutant.patch, applied after form a). The comparison runs
with::

   runs/cells-1/compare.sh runs/cells-1/demap_form_c.patch

and printed ``PASS compare: 393222 cycles, 393216 inputs`` for each form and
``FAIL compare: 63424 mismatches in 393222 cycles`` for form a with the
changed P6.

Not checked
-----------

No placement, route or sign-off ran with any variant, and the timing figures
carry no wire. The sign-off bench, mutants and equivalence did not run on the
new demappers. Form b ran only the unit and comparison testbenches.
The script's 85 cells of difference from ``make synth`` were not traced.
