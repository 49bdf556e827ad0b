# Raritan-DMR

Raritan-DMR is the upstream OFDMA frame demapper of a cable headend receiver.
It takes equalized subcarrier samples from the front-end die on four lanes,
stores each frame in a ring of ten SRAM banks, and reads it back minislot by
minislot through four max-log demappers into a codeword packer that feeds the
LDPC decoder with 6-bit LLRs. It is a flat sky130hd block at 75 MHz with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![placed layout](runs/placement.png)

The design is placed, not yet routed, and not signed off. Figures below come
from the RTL of commit 381718a, which later commits leave unchanged, and
the flow of commit 12843c9 (run place-3).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60 with OCV | placed WNS +1.233 ns, TNS 0 | place-3 |
| Lane and register clocks | 16 MHz, 40 MHz | placed WNS +3.17 ns, +2.42 ns | place-3 |
| Hold at the fast corner | met | placed WNS +0.012 ns (reg_clk) | place-3 |
| Shift mode at 20 MHz | met | placed setup +2.42 ns, hold +0.012 ns | place-3 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 cycles | bench test=workload |
| Read to LLR port | 12 cycles | 12 cycles (DEMAPPERS = 4) | tests/latency |
| Starting utilization | 45% | 45.9% | floorplan check, place-3 |
| Band density at the start of placement | below 60% | 55.0% (56.2% after detailed placement) | place-3 |
| Outline | 1.4:1 | 2,437.08 x 1,740.80 um (1.400:1) | place-3 |
| Cells | about 38,000 | 62,455 (0.497 mm2 of cells) | synthesis, place-3 |
| Core insertion delay and skew | 3.0 ns, 0.6 ns | not built yet | |
| Gray bus delay and spread | 5 ns, 1.5 ns | not built yet | |
| Static IR drop | 3% per rail | not run yet | |

The cell count is well above the specification's figure while the cell area
matches the plan, because the synthesis recipe that meets 75 MHz at the slow
corner maps to many small cells. Two demappers would come nearer 38,000 cells
(42,831) but miss the drain goal (4,614 cycles), so four are built. The plan
gives the derivation (doc/plan.rst, Estimates and measured figures).

## Status

Closed: the full-size RTL, its reference model and the self-checking bench
(twelve runs, all passing in sign-off's bench check), mutants (29 of 30 and
19 of 20) and coverage (lines and branches above 90%), the read-side checks at
two, four and six demappers, the four-state reset check, the scan shift
simulation of all twelve chains on the placed netlist, constraints for both
modes, and a placement in the designed floorplan that meets setup and hold at
placement on every clock.

Open, each with its figure in signoff/pending:

- Clock trees, routing, GDS and the whole sign-off run have not been done. The
  global route of the placed design overflows by 83,390, mostly over the
  macro rows, where met1 to met4 are obstructed, and met1 and met2 run at
  89% and 96% of their capacity (runs/placement.rst).
- With six demappers one latency case takes 13 cycles (tests/latency). The
  block is built with four, where every case meets 12.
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
| `make synth`, `make floorplan`, `make place` | the flow up to detailed placement, a database per stage under build/flow |
| `make report` | timing per clock and mode, congestion and the layout picture of the placed database |
| `tests/latency/run.sh`, `tests/read_side/run.sh` | read-to-port latency and the read side at two, four and six demappers |
| `tests/reset_x/run.sh` | no control output unknown after reset, in Icarus |
| `make scan-shift` | flushes a pattern through all twelve scan chains of the placed netlist (tests/scan_shift) |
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
