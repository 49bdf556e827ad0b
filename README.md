# Raritan-DMR

Raritan-DMR is the upstream OFDMA frame demapper of a cable headend receiver.
It takes equalized subcarrier samples from the front-end die on four lanes,
stores each frame in a ring of ten SRAM banks, and reads it back minislot by
minislot through four max-log demappers into a codeword packer that feeds the
LDPC decoder with 6-bit LLRs. It is a flat sky130hd block at 75 MHz with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/routed.png)

The design is placed, its clock trees are built from the plan's hand-placed
core_clk trunk, and it is routed, streamed to GDS and run through sign-off
for the first time. The layout does not route cleanly: the band between the
macro rows lacks horizontal tracks, and sign-off fails on routing, DRC, LVS,
timing and the clock targets. Figures below come from the RTL of commit
381718a, which later commits leave unchanged, and the flow of commit f45e41f
(run route-5), except where a row names an earlier run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | setup WNS -4.774 ns (func), -3.057 ns (shift, recovery), extracted | route-5 |
| Hold at every corner | met | WNS -3.032 ns (func) and -4.757 ns (shift) at ss, -1.159 ns and -1.717 ns at ff, extracted | route-5 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles (DEMAPPERS = 4) | tests/latency |
| Starting utilization | 45% | 46.3% | floorplan check, place-8 |
| Band density at the start of placement | below 60% | 59.5% | place-8 |
| Outline | 1.4:1 | 2,437.08 x 1,740.80 um (1.400:1), frozen | place-8 |
| Cells | about 38,000 | 47,934 after synthesis (0.501 mm2 of cells) | synthesis |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | 6.997 ns, 3.141 ns at ss, extracted | route-5 |
| Lane clock skew | 0.5 ns | 0.361, 0.785, 0.544 and 0.460 ns at ss, extracted | route-5 |
| Gray bus delay and spread | 5 ns, 1.5 ns | at most 1.088 ns and 0.793 ns over the eight buses at ss, extracted | route-5 |
| Routing on met1 to met4 | no overflow, no violation | global overflow 73,314; 36,363 router markers; 78,240 DRC violations | route-5 |
| LVS | clean | 1,083 shorts, 79,180 wires on the SRAMs' inner met1 | route-5 |
| Static IR drop | 3% per rail | 0.52% (8.3 mV) at 112.07 mW, fed at the met5 block pins (estimate) | route-5 |

The cell count is above the specification's figure while the cell area
matches the plan. Synthesis uses ABC's speed script, which gives 47,934 cells
where the area script gave 62,455. Two demappers would come nearer 38,000
cells but miss the drain goal (4,614 cycles), so four are built. The plan
gives the derivation (doc/plan.rst, Estimates and measured figures). Power
and IR drop rest on the SRAM's typical-only model and are estimates.

## Status

Closed: the full-size RTL, its reference model and the self-checking bench
(twelve runs, all passing in sign-off's bench check, and on the synthesized
and final netlists in its gatesim check), mutants (29 of 30 and 19 of 20) and
coverage (lines and branches above 90%, run in CI), the read-side checks at
two, four and six demappers, the four-state reset check, constraints for both
modes, and the equivalence of the final and synthesized netlists. Sign-off
also passes crossings, placement, macros, grid, power and IR drop on the
routed layout. The flow's own stages run under make from synthesis to GDS
and sign-off (`make signoff`, whose sign-off run gives SIGNOFF OPEN with every
miss on the pending list), and the layout picture of the routed design is
runs/routed.png.

The RTL is frozen at commit 381718a, with the outline fixed at a die of
2,437.08 x 1,740.80 um (4.242 mm2) and a core of 2,396.60 x 1,697.28 um
(4.068 mm2), 20.24 um and 21.76 um inside the die. Later RTL changes need a
reason from a report, a review or a failing test. The change that design
review row D4 calls for, a packer with a smaller shifting network, is such a
change and has not been made.

`make signoff` was run from clean checkouts with an empty HOME. On commit
6ba5546 it rebuilt synthesis, placement and the stock clock tree with the
project's figures and stopped in global routing (GRT-0228, runs/route-3.rst).
On commit ef50cd1 it rebuilt synthesis, placement and the trunk with the same
figures as the project's build to the last digit (setup -0.056 ns, hold
+0.043 ns, design area 3,571,963 um2) and was stopped in global routing to
give its cores to the project's own run. The routed figures above come from
the project's build under make, which ran the global route, detailed route,
GDS and `make signoff` on the later commits.

Synthesis has kept the RTL's state encoding since run synth-fsm, because
sign-off's rtl check did not pair the walker's one-hot state register with
the RTL and failed 336 registers. The rtl check passes on the new netlist
(runs/synth-fsm.rst). The route-5 layout was built from the one-hot netlist,
and no layout has been built from the new one yet.

Open, each with its figure in signoff/pending:

- Routing. The band between the macro rows is 331 um tall, and east of
  x = 1,800 um, where the packer stands, more nets cross it than it has
  horizontal tracks. Three quarters of the global overflow lies over the
  macros, from nets that leave the full band over them (runs/route-4.rst).
  Repair and antenna repair wait for a route without overflow, so the routed
  layout carries detoured nets with 8 ns of slew, 758 antenna violations,
  shorts and spacing faults (runs/route-5.rst). No placement or channel
  setting tried removes the overflow while the band stays below 60%. The
  remedy is the west-east traffic of design review row D4.
- Timing. Setup and hold miss at every corner in both modes on the extracted
  layout, through the detours above and reg_clk's tree, whose port registers
  spread by 3.25 ns.
- Clock trees. The trunk gives core_clk 4.76 ns of insertion delay at the
  clock tree (estimate, runs/cts-trunk.rst) and 6.997 ns with 3.141 ns of skew
  once routed through the overflowing band without its spacing rule (design
  review row D6), against 3.0 ns and 0.6 ns.
- The locked limits give 76,000 planned cells, twice the specification's
  38,000.
- Two mutants survive. One inverts the clock of a staging register, which
  changes nothing at the ports; the other shortens the three-cycle apply window
  of a table hand-over, whose start is not visible at the ports.

## Using it

Required tools: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the sky130hd platform, the sky130A PDK with sky130_sram_macros, python3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to the clock tree, a database per stage under build/flow |
| `make route`, `make gds` | global and detailed route, fill and GDS |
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
