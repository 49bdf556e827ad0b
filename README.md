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
One net is open since the first ECO round, which sign-off's parasitics check
reports, and the starting utilization is below its target.
Figures below come from run rtl-1: the RTL of commit dff2df2 (a registered
grant queue head and demappers with derived scaled metrics) through the flow
of commit 09aaf69. The first ECO round (flow/eco.tcl) repairs the routed
layout and routes it again. The second (flow/eco_route.tcl) repairs that
layout and routes only the nets it changes, the nets left open and the nets
over a capacitance limit, with every other wire held, and the final stage
takes its layout. A clean clone built rtl-1 under `make signoff` (below).
Later commits change only records, documents and the floorplan check,
which now reads its row in signoff/pending. Release 1.0 hands over
route-6 itself. Rows that name a test come from that test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | setup WNS -1.254 ns (func, 39 endpoints, -8.3 ns in sum) at ss; met in shift, recovery included; eco-6 had -2.228 ns | rtl-1 |
| Hold at every corner | met | met in both modes at every corner, at least +0.027 ns (ff) | rtl-1 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency |
| Starting utilization | 45% | 42.4% (44.4% before dff2df2) | floorplan check, rtl-1 |
| Band density at the start of placement | below 60% | 59.1% | floorplan check, rtl-1 |
| Outline | 1.4:1, frozen | 2,437.08 x 1,740.80 um (4.242 mm2), 1.400:1 | rtl-1 |
| Cells | about 38,000 | 40,580 after synthesis; sign-off counts 37,821 logic cells | synthesis, rtl-1 |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | 6.505 ns, 1.651 ns at ss (4.59 ns at the tree stage of route-6) | rtl-1, cts-fishbone |
| Lane clock skew | 0.5 ns | 0.284, 0.216, 0.279 and 0.213 ns at ss | rtl-1 |
| Clock-path slew | 0.75 ns (SDC) | up to 1.717 ns (core_clk) and 0.992 ns (lane_clk1) at ss; reg_clk 0.492 ns | rtl-1 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 3,810 slew and 3 capacitance misses at ss; every port buffered | rtl-1 |
| Capture register lead on clk1 | 50 ps | at least 0.283 ns at ss and 0.088 ns at ff | rtl-1 |
| Gray bus delay and spread | 5 ns, 1.5 ns | at most 1.155 ns and 1.228 ns over the eight buses | rtl-1 |
| Routing on met1 to met4 | no overflow, no violation | global overflow 45,838; 40,586 router faults; 53,013 DRC violations | rtl-1 |
| LVS | clean | 1,179 shorts, 53,676 wires on the SRAMs' inner met1 | rtl-1 |
| Parasitics of every net | complete | net19260 open at two pins | rtl-1 |
| Antennas | none | 57 nets | rtl-1 |
| Static IR drop | 3% per rail | 0.36% (5.7 mV) at 108.77 mW, fed at the met5 block pins (estimate) | rtl-1 |

The cell count is above the specification's figure. The demappers now derive
their scaled metrics from earlier products, which with the registered grant
queue head took synthesis from 44,956 to 40,580 cells (runs/cells-1.rst,
runs/rtl-1.rst). The outline stays frozen at the size derived for 45%, so the
starting utilization fell to 42.4%. Power, IR drop and every figure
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
macros, grid, power and IR checks. The flow runs under make from synthesis
through two ECO rounds, which repair the routed layout on its extracted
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
stands in rows X1 to X13, of which X10 and X11 stay open, and runs/rtl-1.rst
records it. The outline is unchanged: a die of 2,437.08 x 1,740.80 um and a
core of 2,396.60 x 1,697.28 um.

`make signoff` was run from a clean clone of dff2df2 with an empty HOME and 6
threads. It started empty and built rtl-1a in about 3 hours, which sign-off
failed on one open net. The clone was brought to 3d08715, whose second round
also routes again the nets left open or over a capacitance limit, and whose
third round then stopped (RSZ-0074). It was then brought to 09aaf69, whose
final stage takes the second round's layout, and `make signoff` kept the
stages up to the second round by their stamps and ran the final stage, GDS,
sign-off and the own checks. This is run rtl-1. It gave SIGNOFF FAIL with 20
checks passed: the parasitics check failed on net19260, which now stands in
signoff/pending, and the seven checks open before stay open. Its lock check
had no lock folder beside the clone to compare. Its scan shift through all
twelve chains, latency and four-state reset checks passed, its floorplan
check failed on the starting utilization, and its clock report failed on its
figures. `make handoff` in the same clone gave "hand-off check: 0 findings" with
rtl-1's clock report in the clone's runs/ (runs/rtl-1.rst). The clean runs before it, eco-6 (721a4e3) and
eco-8 (a84b694), are recorded in runs/eco-6.rst and runs/eco-8.rst. CI
(`.ci/run`) passed in a clean clone of 7716eeb with an empty HOME in 9 min
53 s. On 45b48cc it had failed at the floorplan check, before that check
read its row in signoff/pending.

Release 1.0 is commit 0e9b721, the route-6 layout with its records. `signoff
run signoff/raritan_dmr.toml --release` on it gave SIGNOFF FAIL with 23
checks passed: under the release bars the seven open checks (routing,
antenna, DRC, LVS, slack, clocks, electrical) failed with route-6's figures,
and the record check passed against that commit's runs/signoff.csv
(runs/release-1.0.rst). `make handoff` gave "hand-off check: 0 findings" on
route-6 in the project's build and in the clean clone. The RTL and the flow
have changed since, so a build of the current commit gives rtl-1, not the
release's layout.

Open, each with its figure in signoff/pending:

- Routing. Six attempts are recorded (runs/route-4.rst, runs/route-5.rst,
  runs/route-6.rst, runs/place-17.rst, runs/eco-5.rst, runs/rtl-1.rst).
  route-6 lowered the global overflow from 73,314 to 61,372, and the worst
  vertical line of the band from 108.8% to 95.5% of the router's free tracks,
  but 87% of the overflow still lies over the macros. place-17 moved the cells
  of the nets that cross a macro into the band, which cut those nets from 604
  to 100 and pushed the band's worst line to 140%. The band's only horizontal
  layers are met1 and met3, met3 has 487 tracks across it, and 745 to 1,053
  placed nets cross each line east of x = 1,200 um, most of them the east
  units' own nets. The band therefore routes only with much less west-east
  wire or a taller band, and the frozen outline allows no taller band. rtl-1's
  4,376 fewer cells took the overflow to 45,838 and the kit deck's count to
  53,013 (eco-6: 77,269).
- Timing. Repair at global route on route-3 and route-5 and the ECO rounds on
  the routed layout are recorded (runs/eco-1.rst, runs/eco-3.rst,
  runs/eco-5.rst, runs/eco-6.rst, runs/eco-8.rst, runs/rtl-1.rst). The first
  round repairs on the input route and then routes every net again over the
  overflow, so its repairs miss the new detours. The second round repairs on
  the wires that stand, with the nets it changes estimated from placement,
  and routes only those nets, the nets its session finds open and the nets
  still over a capacitance limit, while every other net's wires stand as
  special wires, since the router cannot resume from its own bounded route
  (DRT-1010, runs/eco-4.rst). The rounds time the typical corner too, which
  closed hold (eco-8). On rtl-1 setup is -1.254 ns at ss, from
  u_ring_write.sample_index[1] to u_ring_write.excluded, then on scan inputs
  whose hold cells lengthen their paths in func mode; the grant queue's paths
  to the walker now meet setup. A third round on rtl-1's layout stopped on a
  net whose guides reach one of its four pins (RSZ-0074), so the final stage
  takes the second round's layout.
- Parasitics. net19260 is open at two of its eleven loads since the first
  round's route, which is bounded to one iteration over the overflow. The
  annotation report that the second round reads does not see this open, so
  the round kept its wires.
- Electrical. 3,810 slew and 3 capacitance misses at ss remain (eco-6: 1,277
  and 9). Every port has a buffer.
- Antennas. Each ECO round puts a diode at each pin over a ratio on its input
  route, which took the antenna nets from 702 to 284 (first round), 82
  (second) and 30 (third, eco-6). With two rounds rtl-1 has 57.
- Clock trees. The spine with ribs and leaf cells gives 4.59 ns at the tree
  stage (runs/cts-fishbone.rst). Routed through the overflow without its
  spacing rule (design review row D6) it gave 6.967 ns with 2.072 ns of skew
  on eco-1, 8.207 ns with 3.290 ns on eco-3p, whose ECO round routes the
  clock nets again, 6.467 ns with 1.565 ns on eco-6 and 6.505 ns with 1.651 ns
  on rtl-1, against 3.0 ns and 0.6 ns. Its clock-path slew reaches 1.717 ns on
  core_clk. Every lane skew is now within 0.5 ns and reg_clk's slew within
  0.75 ns.
- Starting utilization. The outline was derived for 45% of the planned cell
  area, and rtl-1 fills 42.4% of it. The floorplan check reads its own row in
  signoff/pending: a failed item that the row names stays open, so that work
  can land with it, and any other failed item fails the check.
- Unit fences. The placer's regions diverge on this floorplan (GPL-0305), so
  the units' slabs steer placement by where their cells start rather than
  fencing them. The band holds 59.1% on rtl-1, but the small west slabs
  reached 65% to 68% on place-16 (runs/place-16.rst).
- Cells. 40,580 after synthesis against about 38,000, with three attempts
  recorded (runs/cells-1.rst) and the third in the RTL since dff2df2.
  runs/rtl-1/demap_next.patch removes the demapper's unused registers
  (design review rows X10 and X11, which also fail lint) and gives 40,448; it
  waits for the next layout from synthesis.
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
| `make route`, `make gds` | global and detailed route, the ECO rounds, fill and GDS; the final stage takes the second round's layout, or the first's or third's with `ECO_ROUNDS=1` or `3` |
| `make eco-route`, `make eco-round3` | the second ECO round on the first round's layout, and the third on the second's, which stops on rtl-1's layout (runs/eco-5.rst, runs/eco-6.rst, runs/rtl-1.rst) |
| `make handoff` | the hand-off views of the final database under build/handoff (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) and their checks; doc/integration.rst describes them |
| `make signoff` | GDS, then `signoff run signoff/raritan_dmr.toml` and the own checks: clock report, scan shift, floorplan check, latency, four-state reset |
| `make report` | timing per clock and mode, congestion and the layout picture of the placed database |
| `tests/latency/run.sh`, `tests/read_side/run.sh` | read-to-port latency and the read side at two, four and six demappers |
| `tests/reset_x/run.sh` | no control output unknown after reset, in Icarus |
| `tests/unit/grant_queue/run.sh` | k-induction proof that the grant queue's head register holds the entry at the read pointer whenever the queue holds one |
| `tests/unit/demap/run.sh`, `tests/unit/config/run.sh`, `tests/unit/lanes/run.sh` | unit testbenches of the demapper (against the model), the register port with its tables and status transfer, and a lane chain |
| `tests/lint/run.sh` | Verilator lint of the RTL; it fails on ten unused demapper signals (design review row X10) |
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
