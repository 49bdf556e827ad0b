# Raritan-DMR

Raritan-DMR is the upstream OFDMA frame demapper of a cable headend receiver.
It takes equalized subcarrier samples from the front-end die on four lanes,
stores each frame in a ring of ten SRAM banks, and reads it back minislot by
minislot through four max-log demappers into a codeword packer that feeds the
LDPC decoder with 6-bit LLRs. It is a flat sky130hd block at 75 MHz with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/routed.png)

**The block is not signed off.** The band between the macro rows lacks
tracks for the west-east traffic, so the global route overflows, and
routing, DRC, LVS, antennas, timing, slew and the clock targets stay open.
The starting utilization is below its target.
Figures below come from run eco-9s: the RTL of commit 6f7f8f4 (rtl-1's RTL
without the demapper's unused registers) through the flow of commit e94bf38.
The first ECO round (flow/eco.tcl) repairs the routed layout and routes it
again. The second to fourth (flow/eco_route.tcl) each repair the layout of
the round before and route only the nets they change, the nets left open and
the nets over a capacitance limit, with every other wire held, and the final
stage takes the fourth round's layout. Every round extracts its layout in a
session of its own, since extraction re-encodes the wires of the database it
reads (runs/extract-1.rst). A clean clone built eco-9s under `make signoff`
(below), and sign-off gave SIGNOFF OPEN: every check that fails does so only
on items listed in signoff/pending. Later commits change only records and
documents. Release 1.0 hands
over route-6 itself. Rows that name a test come from that test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | setup WNS -0.354 ns (func, 6 endpoints, -0.475 ns in sum) at ss; met in shift, recovery included; rtl-3 had -0.406 ns | eco-9s |
| Hold at every corner | met | met in both modes at every corner, at least +0.033 ns (ff) | eco-9s |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency |
| Starting utilization | 45% | 42.1% (44.4% before dff2df2); 45.0% in three outlines tried and not kept | floorplan check, rtl-3, place-19, place-22, place-21 |
| Band density at the start of placement | below 60% | 59.1% | floorplan check, rtl-3 |
| Outline | 1.4:1, frozen | 2,437.08 x 1,740.80 um (4.242 mm2), 1.400:1 | eco-9s |
| Cells | about 38,000 | 40,448 after synthesis; sign-off counts 37,703 logic cells | synthesis, rtl-3 |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | 6.805 ns, 2.002 ns at ss (4.59 ns at the tree stage of route-6) | eco-9s, cts-fishbone |
| Lane clock skew | 0.5 ns | 0.294, 0.330, 0.186 and 0.281 ns at ss | eco-9s |
| Clock-path slew | 0.75 ns (SDC) | up to 1.778 ns (core_clk) and 0.882 ns (lane_clk1) at ss; reg_clk 0.565 ns | eco-9s |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 3,660 slew and 2 capacitance misses at ss; every port buffered | eco-9s |
| Capture register lead on clk1 | 50 ps | at least 0.278 ns at ss and 0.085 ns at ff | eco-9s |
| Gray bus delay and spread | 5 ns, 1.5 ns | at most 1.220 ns and 0.797 ns over the eight buses | eco-9s |
| Routing on met1 to met4 | no overflow, no violation | global overflow 49,022; 37,831 router faults; 53,521 DRC violations | eco-9s |
| LVS | clean | 1,141 shorts, 52,833 wires on the SRAMs' inner met1 | eco-9s |
| Parasitics of every net | complete | complete at every corner | eco-9s |
| Antennas | none | 20 nets (rtl-3: 36) | eco-9s |
| Static IR drop | 3% per rail | 0.34% (5.5 mV) at 108.52 mW, fed at the met5 block pins (estimate) | eco-9s |

The cell count is above the specification's figure. The demappers now derive
their scaled metrics from earlier products and keep no unused registers,
which with the registered grant queue head took synthesis from 44,956 to
40,448 cells (runs/cells-1.rst, runs/rtl-1.rst, runs/rtl-3.rst). The outline
stays frozen at the size derived for 45%, so the starting utilization fell
to 42.1%. Power, IR drop and every figure
that involves a macro clock pin rest on the SRAM's typical-only model and are
estimates. runs/clock-report.rst gives the clock figures per clock, mode and
corner, and the mean core_clk insertion delay to balance to.

## Status

Closed: the full-size RTL, its reference model and the self-checking bench
(twelve runs, all passing in sign-off's bench check and on the synthesized
and final netlists in its gatesim check), mutants (29 of 30, control logic 20
of 20) and coverage (lines 99.2%, branches 98.2%), the latency and read-side
checks at two, four and six demappers, the four-state reset check, the scan
shift through all twelve chains of the final netlist, constraints for both
modes, the equivalence of the final and synthesized netlists, hold in both
modes at every corner, and sign-off's rtl, structure, crossings, placement,
macros, grid, power, IR and parasitics checks, and lint. The flow runs under
make from synthesis through four ECO rounds, which repair the routed layout on its extracted
parasitics, to GDS and sign-off, and `make handoff` builds every hand-off view
with its own check.

The RTL was frozen at 381718a with the outline, and the freeze moved to
d8ed6a4 for one reasoned change, whose reason is route-5's global overflow of
73,314 and design review row D4: read data is selected in three read columns
beside their banks and merged by OR along the band (64 bits cross it instead
of 320), the read addresses are decoded beside each column (28 nets instead
of 100), and the packer steers whole samples through one rotator. Its design
review stands in doc/design_review.rst (rows V1 to V5 and W1 to W9). The
freeze moved again to dff2df2 for a second reasoned change, whose reason is
eco-6's worst setup path (-2.228 ns at ss, from the grant queue's read pointer
through the entry multiplexer and the table lookup to the walker's pilot
register) and the cell count: the grant queue's head is a register, and the
demappers derive their scaled metrics from earlier products. Its review
stands in rows X1 to X13, and runs/rtl-1.rst records it. The freeze moved a
third time to 6f7f8f4, whose reason is design review rows X10 and X11: the
demapper's unused metric registers are removed, so that lint passes, and
S x L1 and S x L3 are registered at their own widths, so that each of the
two large metric gates drives 29 flops in the synthesized netlist instead
of 32 to 34 (runs/rtl-3.rst). Row X14 (two metric gates of 11 and 8 flops)
stays open: its fix, tried as rtl-4, routed worse (runs/rtl-4.rst). The outline is unchanged: a die of 2,437.08 x 1,740.80 um and a
core of 2,396.60 x 1,697.28 um.

`make signoff` was run from a clean clone of 1ec83a9 with an empty HOME and 8
threads, from an empty build. Its second round stopped in the extraction of
its input route on an unlegalised diode (ODB-0390, rtl-3a). The clone was
brought to 4bc0b30, which extracts that route before the diodes, and then to
c653c5d, which takes the third round's layout; there `make signoff` kept
the finished stages by their stamps and ran the rest. This is run rtl-3
(runs/rtl-3.rst): SIGNOFF FAIL with 20 checks passed, where the parasitics
check found no open net and failed only on its row in signoff/pending, which
asked to be removed and was. A fourth round was then tried on rtl-3's layout
in a scratch build (eco-9, runs/eco-9.rst), and the clone was brought to
e94bf38, which takes the fourth round's layout. With 3 threads `make
signoff` ran the fourth round, the final stage, GDS, sign-off and the own
checks. This is run eco-9s: SIGNOFF OPEN with 21 checks passed; routing,
antenna, DRC, LVS, slack, clocks and electrical fail only on items that
signoff/pending lists (runs/eco-9s-signoff.txt). Its lock check had no lock
folder beside the clone to compare. Its scan shift through all twelve
chains, latency and four-state reset checks passed, its floorplan check is
open on the starting utilization, and its clock report failed on its
figures. `make handoff` in the clone gave "hand-off check: 0 findings". The
clean runs before it, rtl-1 (09aaf69), eco-6 (721a4e3) and eco-8 (a84b694),
are recorded in runs/rtl-1.rst, runs/eco-6.rst and runs/eco-8.rst. Two
clean runs after it, place-21a and place-21b, built the flow with
runs/place-21/narrow_core.patch (a core narrowed to 45% inside the frozen
die) with an empty HOME, 8 threads and an empty build; both gave SIGNOFF
OPEN with 21 checks passed, and the change is not kept (runs/place-21.rst).
CI (`.ci/run`) passed in clean clones with an empty HOME: with the eco-9s
records on 20689e5 in 10 min 19 s, on 2beb08d in 9 min 57 s, and on
f58bb92, with the records of the three outlines at 45%, in 11 min 17 s; the
later commits change only records and the README.

Release 1.0 is commit 0e9b721, the route-6 layout with its records. `signoff
run signoff/raritan_dmr.toml --release` on it gave SIGNOFF FAIL with 23
checks passed: under the release bars the seven open checks (routing,
antenna, DRC, LVS, slack, clocks, electrical) failed with route-6's figures,
and the record check passed against that commit's runs/signoff.csv
(runs/release-1.0.rst). `make handoff` gave "hand-off check: 0 findings" on
route-6 in the project's build and in the clean clone. The RTL and the flow
have changed since, so a build of the current commit gives eco-9s, not the
release's layout.

Open, each with its figure in signoff/pending:

- Routing. Seven attempts are recorded (runs/route-4.rst, runs/route-5.rst,
  runs/route-6.rst, runs/place-17.rst, runs/eco-5.rst, runs/rtl-1.rst,
  runs/place-18.rst). route-6 lowered the global overflow from 73,314 to
  61,372, and the worst vertical line of the band from 108.8% to 95.5% of the
  router's free tracks, but 87% of the overflow still lies over the macros.
  place-17 moved the cells of the nets that cross a macro into the band, which
  cut those nets from 604 to 100 and pushed the band's worst line to 140%.
  place-18 let global placement keep none of its buffers, and the overflow
  grew to 128,000. The band's only horizontal layers are met1 and met3, met3
  has 487 tracks across it, and 745 to 1,053 placed nets cross each line east
  of x = 1,200 um, most of them the east units' own nets. The band therefore
  routes only with much less west-east wire or a taller band, and the frozen
  outline allows no taller band. The RTL changes of dff2df2 and 6f7f8f4 took
  the overflow to 45,838 (rtl-1) and 49,022 (rtl-3) and the kit deck's count
  to about 53,000 (eco-6: 77,269).
- Timing. Repair at global route on route-3 and route-5 and the ECO rounds on
  the routed layout are recorded (runs/eco-1.rst, runs/eco-3.rst,
  runs/eco-5.rst, runs/eco-6.rst, runs/eco-8.rst, runs/rtl-1.rst,
  runs/rtl-3.rst, runs/eco-9.rst, runs/eco-10.rst). The first round repairs on the input route
  and then routes every net again over the overflow, so its repairs miss the
  new detours. The later rounds repair on the wires that stand, with the nets they
  change estimated from placement, and route only those nets, the open nets
  and the nets still over a capacitance limit, while every other net's wires
  stand as special wires, since the router cannot resume from its own bounded
  route (DRT-1010, runs/eco-4.rst). The rounds time the typical corner too,
  which closed hold (eco-8). On rtl-1's layout the third round had stopped
  on a net whose guides reach one of its four pins (RSZ-0074); on rtl-3's it
  ran and met the hold that the second round had missed by 99 ps. A fourth
  round took setup from -0.406 to -0.354 ns, and a fifth lost it again
  (-0.411 ns, runs/eco-9.rst), so the final stage takes the fourth round's
  layout. On eco-9s setup is -0.354 ns at ss on 6 endpoints; the worst runs
  inside demapper 3 through an or4_4 whose net joins two channels of the
  north row across bank 2. Splitting such nets with a buffer in the band
  fixed the paths on their estimate, but the new halves detoured again at
  the band's edge and setup fell to -0.912 ns, so it is not kept
  (runs/eco-10.rst).
- Electrical. 3,660 slew and 2 capacitance misses at ss remain (eco-6: 1,277
  and 9). Every port has a buffer. The misses lie on 1,017 long signal nets
  whose routes carry about 1.6 times the capacitance that placement
  estimates. Repair after placement against 1.8 times met1's capacitance
  buffered ten times as many nets but cut the slew misses at the global
  route by 22% only, and is not kept (runs/place-20.rst).
- Antennas. Each ECO round puts a diode at each pin over a ratio on its input
  route, which took the antenna nets from 702 to 284 (first round), 82
  (second) and 30 (third, eco-6). rtl-3, with three rounds, has 36, and
  eco-9s, with four, 20.
- Clock trees. The spine with ribs and leaf cells gives 4.59 ns at the tree
  stage (runs/cts-fishbone.rst). Routed through the overflow without its
  spacing rule (design review row D6) it gave 6.967 ns with 2.072 ns of skew
  on eco-1, 8.207 ns with 3.290 ns on eco-3p, whose ECO round routes the
  clock nets again, 6.467 ns with 1.565 ns on eco-6, 6.505 ns with 1.651 ns
  on rtl-1 and 6.805 ns with 2.002 ns on rtl-3 and eco-9s, against 3.0 ns
  and 0.6 ns.
  Its clock-path slew reaches 1.778 ns on core_clk. Every lane skew is within
  0.5 ns and reg_clk's slew within 0.75 ns.
- Starting utilization. The outline was derived for 45% of the planned cell
  area, and rtl-3 fills 42.1% of it. Three outlines at 45% were tried, none
  kept. The outline derived again (place-19, runs/place-19.rst) has a band
  16 um lower: band density reaches 60.2%, the register port pins no longer
  fit the west row end, and the global overflow rises from 49,022 to 67,728.
  The frozen die with its core narrowed at the row ends (place-22,
  runs/place-22.rst) reaches 60.6% band density. With the channels at the
  plan's 40 um as well (place-21, runs/place-21.rst), the floorplan check
  passes, and a clean clone took it through sign-off: the west row ends fill
  from 30% to 57%, reg_clk's clock-path slew reaches 3.766 ns against 0.75 ns
  (0.565 ns on eco-9s), and the overflow, DRC and LVS shorts rise by 13%, 17%
  and 8%; setup is -0.382 ns with the third ECO round's layout and -2.121 ns
  with the fourth's. The floorplan check reads its own row in
  signoff/pending: a failed item that the row names stays open, so that work
  can land with it, and any other failed item fails the check.
- Unit fences. The placer's regions diverge on this floorplan (GPL-0305), so
  the units' slabs steer placement by where their cells start rather than
  fencing them. The band holds 59.1% on rtl-3, but the small west slabs
  reached 65% to 68% on place-16 (runs/place-16.rst).
- Cells. 40,448 after synthesis against about 38,000, with three attempts
  recorded (runs/cells-1.rst), the third in the RTL since dff2df2, and the
  demapper's unused registers removed since 6f7f8f4.
- Clock gates. Metric gates 2 and 3 of each demapper drive 11 and 8 flops,
  below the plan's 16 (design review row X14); the other 265 of 273 gates
  drive 16 to 32. Merging the two lets synthesis merge the scale's two
  copies, which halve its fanout (40,649 cells, runs/rtl-3.rst). Grouping
  the flops per axis under three gates (runs/rtl-4/metric_gates.patch)
  gives gates of 19 to 32 flops and passes every RTL check, but its first
  layout overflowed by 63,559 against 49,022 and its first ECO round ended
  1.7 ns worse in setup, so it waits for the next layout from synthesis
  (runs/rtl-4.rst).
- The locked limits give 76,000 planned cells, twice the specification's
  38,000.
- One mutant survives. It inverts the clock of one profile staging register,
  whose enable and data change only on the rising edge of reg_clk, so no port
  can see the half-cycle difference.

## Using it

Required tools: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the sky130hd platform, the sky130A PDK with sky130_sram_macros, python3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the grant queue proof, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to the clock tree, a database per stage under build/flow |
| `make route`, `make gds` | global and detailed route, the ECO rounds, fill and GDS; the final stage takes the fourth round's layout, or an earlier round's with `ECO_ROUNDS=1` to `3` |
| `make eco-route`, `make eco-round3`, `make eco-round4` | the second ECO round on the first round's layout, the third on the second's (which stopped on rtl-1's layout) and the fourth on the third's (runs/eco-5.rst, runs/eco-6.rst, runs/rtl-1.rst, runs/rtl-3.rst, runs/eco-9.rst) |
| `make handoff` | the hand-off views of the final database under build/handoff (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) and their checks; doc/integration.rst describes them |
| `make signoff` | GDS, then `signoff run signoff/raritan_dmr.toml` and the own checks: clock report, scan shift, floorplan check, latency, four-state reset |
| `make report` | timing per clock and mode, congestion and the layout picture of the placed database |
| `tests/latency/run.sh`, `tests/read_side/run.sh` | read-to-port latency and the read side at two, four and six demappers |
| `tests/reset_x/run.sh` | no control output unknown after reset, in Icarus |
| `tests/unit/grant_queue/run.sh` | k-induction proof that the grant queue's head register holds the entry at the read pointer whenever the queue holds one |
| `tests/unit/demap/run.sh`, `tests/unit/config/run.sh`, `tests/unit/lanes/run.sh` | unit testbenches of the demapper (against the model), the register port with its tables and status transfer, and a lane chain |
| `tests/lint/run.sh` | Verilator lint of the RTL, with the waivers of tests/lint/waivers.vlt |
| `make scan-shift` | flushes a pattern through all twelve scan chains of a netlist, the final one under `make signoff` (tests/scan_shift) |
| `make clock-report` | insertion delay, skew, clock-path slew, Gray bus delay and spread, and capture registers against clk1, per mode and corner, from sign-off's extracted parasitics; with `RUN=NAME` it also writes runs/clock-report.rst |
| `python3 model/dmr_model.py cases` | regenerates the bench's stimulus and expected beats in tests/cases |

Stages rerun when the content of their inputs changes. build/ may be a link
to a cache folder.

## Documents

doc/plan.rst is the block's plan with its floorplan, clocking and derived
sizes. doc/interface.rst specifies everything seen at the ports and registers,
doc/units.rst the module split and the read pipeline, doc/integration.rst the
notes for chip integration, and doc/design_review.rst the review findings with
the test that covers each. runs/ holds the table of flow runs and a record of
each run that decided something.
