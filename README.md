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
Figures below come from run eco-3p: route-6's layout, built under make from
the RTL of commit d8ed6a4, through the ECO stage (flow/eco.tcl with
flow/eco_common.tcl) of commit c09494d, which repairs the routed layout and
routes it again. Later commits change only records and documents. Release 1.0
hands over route-6 itself. Rows that name a test come from that
test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | setup WNS -7.898 ns (func), -2.499 ns (shift, recovery) at ss; eco-1 had -5.761 ns (func) | eco-3p |
| Hold at every corner | met | WNS -0.986 / -1.054 / -0.808 ns at ss / tt / ff in both modes, on the write data into bank 5 | eco-3p |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency |
| Starting utilization | 45% | 44.4% | floorplan check, place-16 |
| Band density at the start of placement | below 60% | 58.2% | floorplan check, place-16 |
| Outline | 1.4:1, frozen | 2,437.08 x 1,740.80 um (4.242 mm2), 1.400:1 | place-16 |
| Cells | about 38,000 | 44,956 after synthesis (0.482 mm2 of cells) | synthesis |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | 8.207 ns, 3.290 ns at ss (4.59 ns at the tree stage; eco-1 had 6.967 and 2.072 ns) | eco-3p, cts-fishbone |
| Lane clock skew | 0.5 ns | 0.608, 0.248, 0.471 and 0.491 ns at ss | eco-3p |
| Clock-path slew | 0.75 ns (SDC) | up to 6.750 ns (core_clk) at ss | eco-3p |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 1,895 slew and 101 capacitance misses at ss; every port buffered | eco-3p |
| Capture register lead on clk1 | 50 ps | at least 0.279 ns at ss and 0.087 ns at ff | eco-3p |
| Gray bus delay and spread | 5 ns, 1.5 ns | at most 1.292 ns and 0.885 ns over the eight buses at ss | eco-3p |
| Routing on met1 to met4 | no overflow, no violation | global overflow 61,372; 39,244 router faults; 95,277 DRC violations | eco-3p |
| LVS | clean | 1,398 shorts, 109,240 wires on the SRAMs' inner met1 | eco-3p |
| Antennas | none | 284 nets | eco-3p |
| Static IR drop | 3% per rail | 0.47% (7.5 mV) at 110.48 mW, fed at the met5 block pins (estimate) | eco-3p |

The cell count is above the specification's figure while the cell area
matches the plan. Two demappers would come nearer 38,000 cells but miss the
drain goal (4,614 cycles), so four are built. Power, IR drop and every figure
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
flow runs under make from synthesis through an ECO stage, which repairs the
routed layout on its extracted parasitics, to GDS and sign-off, and `make
handoff` builds every hand-off view with its own check ("hand-off check: 0
findings" on eco-3p).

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
It started empty on commit b787c08 and was brought to e258446 during its
global route, before the ECO stage, whose script was the only change. It
rebuilt eco-1 and gave SIGNOFF OPEN with 21 checks passed (its lock check had
no lock folder beside the clone to compare). Its report.json equals the
project build's except for the bench's run time and file paths, and its
runs/signoff.csv and clock report are identical. Its scan shift through all
twelve chains, latency, four-state reset and floorplan checks passed, and its
clock report failed on its figures. It took 2 h 45 min beside other runs.
An earlier clean run reproduced route-6 (runs/release-1.0.rst). The ECO stage
has changed since (runs/eco-3.rst), and no clean clone of the current commit
has been run: the committed ECO scripts, run under make with 7 threads from
route-6's detailed route, wrote a database byte for byte equal to eco-3p's.

Release 1.0 is commit 0e9b721, the route-6 layout with its records. `signoff
run signoff/raritan_dmr.toml --release` on it gave SIGNOFF FAIL with 23
checks passed: under the release bars the seven open checks (routing,
antenna, DRC, LVS, slack, clocks, electrical) failed with route-6's figures,
and the record check passed against that commit's runs/signoff.csv
(runs/release-1.0.rst). `make handoff` gave "hand-off check: 0 findings" on
route-6 in the project's build and in the clean clone. The flow has since
gained the ECO stage's repairs, so a build of the current commit gives
eco-3p, not the release's layout.

Open, each with its figure in signoff/pending:

- Routing. Four attempts are recorded (runs/route-4.rst, runs/route-5.rst,
  runs/route-6.rst, runs/place-17.rst). route-6 lowered the global overflow
  from 73,314 to 61,372, and the worst vertical line of the band from 108.8%
  to 95.5% of the router's free tracks, but 87% of the overflow still lies
  over the macros. place-17 moved the cells of the nets that cross a macro
  into the band, which cut those nets from 604 to 100 and pushed the band's
  worst line to 140%. The band's only horizontal layers are met1 and met3,
  met3 has 487 tracks across it, and 745 to 1,053 placed nets cross each line
  east of x = 1,200 um, most of them the east units' own nets. The band
  therefore routes only with much less west-east wire or a taller band, and
  the frozen outline allows no taller band.
- Timing. Repair at global route on route-3 and route-5 and the ECO stage on
  the routed layout (runs/eco-1.rst, runs/eco-3.rst) are recorded. The ECO
  session now reads its clock parasitics whole (1,527 nets named like an
  instance had lost nodes in its SPEF), repairs shift mode's reset recovery
  and scan input holds as well, and its readings equal sign-off's. The scan
  input holds (-4.037 ns on eco-1) and lane input holds are gone and shift
  recovery rose to -2.499 ns. But the ECO repairs on the input route and then
  routes every net again over the overflow, so its repairs miss the new
  detours and setup moves by 2 to 3 ns from run to run (-5.761 ns on eco-1,
  -7.898 ns on eco-3p). A second ECO round that repairs on the wires that
  stand and routes only the nets it changes (flow/eco_route.tcl, `make
  eco-route`) stops in the detailed router, which reads some of its own
  wires back as non-orthogonal (DRT-1010, runs/eco-4.rst), and is not in the
  flow's chain.
- Electrical. 1,895 slew and 101 capacitance misses at ss remain on buffers
  of detoured nets (eco-1: 1,686 and 88). Every port now has a buffer.
- Antennas. The ECO puts a diode at each pin over a ratio on its input route,
  which took the antenna nets from 702 to 284. The rest lie on nets that its
  route made longer and on SRAM inputs many times over the limit.
- Clock trees. The spine with ribs and leaf cells gives 4.59 ns at the tree
  stage (runs/cts-fishbone.rst). Routed through the overflow without its
  spacing rule (design review row D6) it gave 6.967 ns with 2.072 ns of skew
  on eco-1 and 8.207 ns with 3.290 ns on eco-3p, whose ECO routes the clock
  nets again, against 3.0 ns and 0.6 ns. Its clock-path slew reaches 6.750 ns.
- Unit fences. The placer's regions diverge on this floorplan (GPL-0305), so
  the units' slabs steer placement by where their cells start rather than
  fencing them. The band holds 58.2%, but the small west slabs reach 65% to
  68% (runs/place-16.rst).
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
| `make route`, `make gds` | global and detailed route, the ECO stage, fill and GDS |
| `make eco-route` | the second ECO round on the ECO stage's layout, out of the flow's chain (it stops on DRT-1010, runs/eco-4.rst) |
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
