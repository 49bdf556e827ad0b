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
Figures below come from run eco-6: route-6's layout, built under make from
the RTL of commit d8ed6a4, through the three ECO rounds of commit 721a4e3.
The first round (flow/eco.tcl) repairs the routed layout and routes it again;
the second and third (flow/eco_route.tcl) each repair the layout before them
and route only the nets they change, with every other wire held. A clean
clone of 721a4e3 rebuilt them under `make signoff` (below). Later commits
change only records and documents. Release 1.0 hands over route-6 itself.
Rows that name a test come from that test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | setup WNS -2.228 ns (func, 55 endpoints) at ss; met in shift, recovery included; eco-5 had -6.777 ns (func) | eco-6 |
| Hold at every corner | met | met in func at every corner; WNS -0.027 ns in shift at tt, on scan_in[5] | eco-6 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency |
| Starting utilization | 45% | 44.4% | floorplan check, place-16 |
| Band density at the start of placement | below 60% | 58.2% | floorplan check, place-16 |
| Outline | 1.4:1, frozen | 2,437.08 x 1,740.80 um (4.242 mm2), 1.400:1 | place-16 |
| Cells | about 38,000 | 44,956 after synthesis (0.482 mm2 of cells) | synthesis, cells-1 |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | 6.467 ns, 1.565 ns at ss (4.59 ns at the tree stage; eco-5 had 6.249 and 1.358 ns) | eco-6, cts-fishbone |
| Lane clock skew | 0.5 ns | 0.602, 0.254, 0.470 and 0.491 ns at ss | eco-6 |
| Clock-path slew | 0.75 ns (SDC) | up to 3.013 ns (lane_clk2), 1.443 ns (core_clk) and 0.793 ns (reg_clk) at ss | eco-6 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 1,277 slew and 9 capacitance misses at ss; every port buffered | eco-6 |
| Capture register lead on clk1 | 50 ps | at least 0.279 ns at ss and 0.087 ns at ff | eco-6 |
| Gray bus delay and spread | 5 ns, 1.5 ns | at most 1.287 ns and 0.883 ns over the eight buses at ss | eco-6 |
| Routing on met1 to met4 | no overflow, no violation | global overflow 61,372; 38,656 router faults; 77,269 DRC violations | eco-6 |
| LVS | clean | 1,437 shorts, 88,050 wires on the SRAMs' inner met1 | eco-6 |
| Antennas | none | 30 nets | eco-6 |
| Static IR drop | 3% per rail | 0.47% (7.5 mV) at 110.33 mW, fed at the met5 block pins (estimate) | eco-6 |

The cell count is above the specification's figure while the cell area
matches the plan. The four demappers and the packer hold 30,688 cells where
the plan has 18,000. Three attempts are recorded (runs/cells-1.rst): two
demappers give 29,939 cells but miss the drain goal (4,614 cycles), synthesis
without ABC's fanout buffers only moves them to placement, and demappers that
derive their scaled metrics from earlier products give 41,975 cells with the
function unchanged. The last is not in the flow, since it means a new layout
from synthesis. Power, IR drop and every figure
that involves a macro clock pin rest on the SRAM's typical-only model and are
estimates. runs/clock-report.rst gives the clock figures per clock, mode and
corner, and the mean core_clk insertion delay to balance to.

## Status

Closed: the full-size RTL, its reference model and the self-checking bench
(twelve runs, all passing in sign-off's bench check and on the synthesized
and final netlists in its gatesim check), mutants (29 of 30, control logic 20
of 20) and coverage (lines 99.2%, branches 98.1%), the latency and read-side
checks at two, four and six demappers, the four-state reset check, the scan
shift through all twelve chains of the final netlist, constraints for both
modes, the equivalence of the final and synthesized netlists, and sign-off's
rtl, structure, crossings, placement, macros, grid, power and IR checks. The
flow runs under make from synthesis through three ECO rounds, which repair the
routed layout on its extracted parasitics, to GDS and sign-off, and `make
handoff` builds every hand-off view with its own check ("hand-off check: 0
findings" on eco-6 in the clean clone).

The RTL was frozen at 381718a with the outline, and the freeze moved to
d8ed6a4 for one reasoned change, whose reason is route-5's global overflow of
73,314 and design review row D4: read data is selected in three read columns
beside their banks and merged by OR along the band (64 bits cross it instead
of 320), the read addresses are decoded beside each column (28 nets instead
of 100), and the packer steers whole samples through one rotator. Its design
review stands in doc/design_review.rst (rows V1 to V5 and W1 to W9). The
outline is unchanged: a die of 2,437.08 x 1,740.80 um and a core of 2,396.60 x
1,697.28 um.

`make signoff` was run from a clean clone with an empty HOME and 8 threads.
It started empty on commit 5e502f1, whose chain ended with the first ECO
round, and rebuilt eco-3p exactly in 3 h 6 min: its report.json equals the
project build's except for run times, file paths and one pending text, and
its runs/signoff.csv and clock report are identical. The clone was then
brought to dea27fe, where `make signoff` added the second round (eco-5,
1 h 0 min), and to 721a4e3, where it kept the stages up to the first round by
their stamps and ran the second and third rounds, the final stage, GDS,
sign-off and the own checks in 1 h 10 min, again with an empty HOME. This is
run eco-6; two earlier attempts of it stopped and are recorded in
runs/eco-6.rst. It gave SIGNOFF OPEN with 21 checks passed; its lock check
had no lock folder beside the clone to compare. Its scan shift through all
twelve chains, latency, four-state reset and floorplan checks passed, and its
clock report failed on its figures. `make handoff` in the same clone gave
"hand-off check: 0 findings". CI (`.ci/run`) passed in clean clones of
7862da7 and cd5373a with an empty HOME, in 11 min 23 s and 10 min 15 s.

Release 1.0 is commit 0e9b721, the route-6 layout with its records. `signoff
run signoff/raritan_dmr.toml --release` on it gave SIGNOFF FAIL with 23
checks passed: under the release bars the seven open checks (routing,
antenna, DRC, LVS, slack, clocks, electrical) failed with route-6's figures,
and the record check passed against that commit's runs/signoff.csv
(runs/release-1.0.rst). `make handoff` gave "hand-off check: 0 findings" on
route-6 in the project's build and in the clean clone. The flow has since
gained three ECO rounds, so a build of the current commit gives eco-6, not
the release's layout.

Open, each with its figure in signoff/pending:

- Routing. Five attempts are recorded (runs/route-4.rst, runs/route-5.rst,
  runs/route-6.rst, runs/place-17.rst, runs/eco-5.rst). route-6 lowered the
  global overflow from 73,314 to 61,372, and the worst vertical line of the
  band from 108.8% to 95.5% of the router's free tracks, but 87% of the
  overflow still lies over the macros. place-17 moved the cells of the nets
  that cross a macro into the band, which cut those nets from 604 to 100 and
  pushed the band's worst line to 140%. The band's only horizontal layers
  are met1 and met3, met3 has 487 tracks across it, and 745 to 1,053 placed
  nets cross each line east of x = 1,200 um, most of them the east units'
  own nets. The band therefore routes only with much less west-east wire or
  a taller band, and the frozen outline allows no taller band. The later ECO
  rounds, which keep every wire that they do not change, took the kit deck's
  count from 95,277 on eco-3p to 77,121 on eco-5 and 77,269 on eco-6; route-6
  keeps the fewest, 65,280.
- Timing. Repair at global route on route-3 and route-5 and the ECO rounds on
  the routed layout are recorded (runs/eco-1.rst, runs/eco-3.rst,
  runs/eco-5.rst, runs/eco-6.rst). The first round repairs on the input route
  and then routes every net again over the overflow, so its repairs miss the
  new detours. The second and third rounds repair on the wires that stand,
  with the nets they change estimated from placement (on wire load these had
  left eco-5's repair buffers driving 359 and 365 fF of routed wire), and
  route only those nets while every other net's wires stand as special wires,
  since the router cannot resume from its own bounded route (DRT-1010,
  runs/eco-4.rst). On eco-6 setup is -2.228 ns at ss, on a path from the
  grant queue's read pointer through the walker's pilot table across the
  band; shift recovery and every func hold are met. One scan input misses
  hold by 27 ps in shift at tt, a corner that the rounds do not time. A fourth
  round lost setup (-2.580 ns), since the nets it reroutes find fewer free
  tracks. Giving the first round the same estimate (eco-7, runs/eco-7.rst)
  ended at -1.958 ns but missed shift recovery by 0.876 ns, so the flow keeps
  its first round.
- Electrical. 1,277 slew and 9 capacitance misses at ss remain (eco-5: 1,579
  and 80). Every port has a buffer.
- Antennas. Each ECO round puts a diode at each pin over a ratio on its input
  route, which took the antenna nets from 702 to 284 (first round), 82
  (second) and 30 (third, eco-6).
- Clock trees. The spine with ribs and leaf cells gives 4.59 ns at the tree
  stage (runs/cts-fishbone.rst). Routed through the overflow without its
  spacing rule (design review row D6) it gave 6.967 ns with 2.072 ns of skew
  on eco-1 and 8.207 ns with 3.290 ns on eco-3p, whose ECO round routes the
  clock nets again, 6.249 ns with 1.358 ns on eco-5 and 6.467 ns with
  1.565 ns on eco-6, whose later rounds route again the clock leaf nets of the
  flops that they resize (42 and 21 nets) with every other wire held, against
  3.0 ns and 0.6 ns. Its clock-path slew reaches 3.013 ns on lane_clk2 and
  1.443 ns on core_clk.
- Unit fences. The placer's regions diverge on this floorplan (GPL-0305), so
  the units' slabs steer placement by where their cells start rather than
  fencing them. The band holds 58.2%, but the small west slabs reach 65% to
  68% (runs/place-16.rst).
- Cells. 44,956 after synthesis against about 38,000, with three attempts
  recorded (runs/cells-1.rst); the best that keeps four demappers and the
  function, 41,975 cells, waits for the next layout from synthesis.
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to the clock tree, a database per stage under build/flow |
| `make route`, `make gds` | global and detailed route, the three ECO rounds, fill and GDS; with `ECO_ROUNDS=1` or `2` the final stage takes an earlier round's layout |
| `make eco-route`, `make eco-round3` | the second ECO round on the first round's layout, and the third on the second's (runs/eco-5.rst, runs/eco-6.rst) |
| `make handoff` | the hand-off views of the final database under build/handoff (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) and their checks; doc/integration.rst describes them |
| `make signoff` | GDS, then `signoff run signoff/raritan_dmr.toml` and the own checks: clock report, scan shift, floorplan check, latency, four-state reset |
| `make report` | timing per clock and mode, congestion and the layout picture of the placed database |
| `tests/latency/run.sh`, `tests/read_side/run.sh` | read-to-port latency and the read side at two, four and six demappers |
| `tests/reset_x/run.sh` | no control output unknown after reset, in Icarus |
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
