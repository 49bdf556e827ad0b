# Raritan-DMR

Raritan-DMR is the upstream OFDMA frame demapper of a cable headend receiver.
It takes equalized subcarrier samples from the front-end die on four lanes,
stores each frame in a ring of ten SRAM banks, and reads it back minislot by
minislot through four max-log demappers into a codeword packer that feeds the
LDPC decoder with 6-bit LLRs. It is a flat sky130hd block at 75 MHz with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of route-14](runs/route-14.png)

**The block is not signed off, and release 2.0 is not made.** The outline is
derived with the macros counted, as the flow's floorplan command and sign-off
count utilization: a die of 3,320.74 x 2,371.84 um with the macro rows and a
595.68 um band in its southern part (doc/plan.rst). The first outline and
release 1.0 are kept in runs/first-outline.rst. Sign-off gives SIGNOFF OPEN,
21 checks passed and every failure on the pending list. Setup at ss misses by
0.330 ns on 9 endpoints, and routing, antennas, DRC, LVS, slew, clock pin slew
at tt, core_clk insertion delay and skew, and the SRAM address pin slew stay
open. `signoff run --release` was not run, since its bars allow nothing open.

The figures below come from route-14 (runs/route-14.rst). It is a clean clone
with an empty HOME and an empty build folder, in which `make THREADS=12
signoff` ran every stage from synthesis to detailed routing on a1ff764. The
ECO stage then stopped twice on a router fault, and the clone was brought to
370d996, whose commits change only the ECO stage's route, tests, documents
and `make sram-pin-slew`; the ECO stage, the final stages, sign-off and the
own checks ran on 370d996 with 12 threads. Later commits change only records,
documents, the README, signoff/pending and the waiver's reason in
signoff/raritan_dmr.toml.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Starting utilization, cells, taps and macros over the core | 45% | 44.8% | floorplan stage, route-14 |
| Starting utilization, cells over the core free of macros (the first outline's count) | none | 10.8% (first outline: 42.1%, or 83.1% with taps and macros) | floorplan stage, route-14, rtl-3 |
| Outline | 1.4:1; locked limits 7.96 mm2, 3,340 um, 2,386 um | 3,320.74 x 2,371.84 um (7.876 mm2), 1.400:1 | route-14 |
| Global route on met1 to met4 | no overflow | no overflow, 15.40% of resources in use | route-14 |
| Detailed route | no fault | 24 faults after the routing stage's 64 iterations (49 after its antenna round), 24 after the ECO stage's route; sign-off's router check: 21 met4 spacing and 3 met4 short markers, 3 shorts | route-14 |
| Setup and hold, extracted, both modes, ss, tt and ff with OCV | 75 MHz, no miss | setup -0.330 ns at ss in func mode (9 endpoints, TNS -2.04 ns), every other item met; worst hold +0.033 ns at ff | sign-off, route-14 |
| Electrical | SDC limits | 173 slew misses at ss (worst 1.557 ns), 8 at tt, none at ff; no capacitance miss | sign-off, route-14 |
| SRAM addr0 and addr1 pin slew | the macro's 0.04 ns, waived to the SDC's 0.75 ns | at most 0.854 ns at ss, 0.571 ns at tt, 0.399 ns at ff, beyond the macro's tables | make sram-pin-slew, route-14 |
| Antennas | none | 66 nets | sign-off, route-14 |
| DRC, kit deck | none | 21 met4 spacing (m4.2), at SRAM pin edges | sign-off, route-14 |
| LVS | clean | 3 shorts: the din0[18] nets of banks 5, 8 and 9 joined to their unconnected dout0[6] pins | sign-off, route-14 |
| IR drop | 3% per rail | 0.04% (0.653 mV on VPWR), an estimate on the typical-only SRAM model | sign-off, route-14 |
| Clock pin slew at tt | 150 ps | 429.64 ps, 4,355 of 9,662 pins over | sign-off, route-14 |
| core_clk insertion delay and skew at sign-off, ss | 3.0 ns, 0.6 ns | 3.997 ns to the latest register, 0.930 ns skew (0.495 ns at tt) | clock report, route-14 |
| Lane clock skew | 0.5 ns | at most 0.300 ns | clock report, route-14 |
| Clock-path slew | 0.75 ns | core_clk 0.727 ns at ss, lane clocks at most 0.562 ns, reg_clk 0.512 ns | clock report, route-14 |
| Gray pointer buses, delay and spread | 5 ns, 1.5 ns | at most 1.279 ns and 0.703 ns | clock report, route-14 |
| Capture registers ahead of clk1 | 50 ps | at least 264 ps at ss, 84 ps at ff | clock report, route-14 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 (16,200-LLR codewords), 3,490 (1,120-LLR codewords) | bench test=workload, tests/latency |
| Read to LLR port | 12 cycles | at most 12 at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency, route-14's own checks |
| Cells | about 38,000; locked limit 38,000, so sign-off's size check allows 57,000 | 41,512 after synthesis | sign-off, route-14 |

## Status

Closed on the RTL: the reference model and the self-checking bench, mutants
(28 of 30, control logic 20 of 20) and coverage, the latency and read-side
checks at two, four and six demappers with codewords of 16,200, 5,940 and
1,120 LLRs and one-minislot grants, the four-state reset check, the
reset-domain check and lint. The bench tests the six RTL repairs of route-14:
the lost flag of the next frame number, deskew after a relock and after a
false lock, the first reads after rst_reg_n, and the grant taken after a core
reset. Sign-off passes design, size, bench, structure, equiv, coverage,
crossings, placement, gatesim, mutants, grid, macros, power, parasitics,
corners, IR, constrained, exceptions, sdc, rtl and goals on route-14.

Open, each in signoff/pending:

- Setup: -0.330 ns on 9 endpoints, from a demapper's result count through 27
  cells of the packer's select logic, with the capture clock 0.293 ns ahead
  of the launch clock. The ECO stage's repairs read +0.114 ns and its route
  lost 0.444 ns (runs/route-14.rst). route-13 missed by 0.107 ns on the same
  logic.
- Routing, LVS and DRC. The faults left lie at the SRAM pin edges; the three
  LVS shorts join din0[18] nets of three SRAMs to unconnected dout0[6] pins.
- Antennas: 66 nets, on the nets that the ECO stage routes again. The ECO
  stage has no antenna round after its route: repair_antennas stopped on
  DRT-0352 (route-12) and GRT-0183 (route-13), and a round of the stage's own
  left its diodes unconnected (route-13).
- Slew: 173 misses at ss, the worst at the inputs of repeaters on long nets.
- SRAM address pins. addr0 and addr1 reach 0.854 ns at ss, far beyond the
  0.04 ns where the macro's timing tables end. The waiver in
  signoff/raritan_dmr.toml holds them to the SDC's 0.75 ns instead; no buffer
  is placed beside them. The setup and hold figures of the SRAM address pins
  are therefore read beyond the tables, on top of resting on a typical-only
  model.
- Clock trees. Clock pin slew at tt is 430 ps against 150 ps. Six tree
  variants met it at the tree stage but for 38 pins, at 0.87 ns more
  core_clk insertion delay (runs/cts-slew.rst). core_clk reaches its latest
  register at 3.997 ns at ss with 0.930 ns of skew, against 3.0 and 0.6 ns;
  its clock-path slew, the lane clocks, reg_clk, the Gray buses and the
  capture lead meet their limits (runs/clock-report.rst).
- Cells: 41,512 after synthesis against about 38,000 (runs/cells-1.rst).
- The ECO stage's own open-net check (flow/spef_opens.py) does not see a pin
  that no wire reaches, since such a pin has no node in the SPEF: it passed
  route-13's run j, whose 54 diodes sign-off's LVS and parasitics checks found
  unconnected (runs/route-13.rst).
- Two mutants survive the bench. Mutant 11 inverts the clock of one profile
  staging register, whose enable and data change only on the rising edge of
  reg_clk, so no port can see the half-cycle difference. Mutant 15 ties
  test_mode high in lane 0's core-side buffer reset, so that the lane reset
  clears that end at once again; a simulation cannot show a race inside one
  clock edge, and the reset-domain check (tests/rdc) fails on it with 45
  register pairs, from u_lane_fifo0's read pointers and write-pointer
  synchronizer into deskew and the other three buffers' read pointers.

`make handoff` built every view of route-14's final database under
build/handoff (not committed). Both mode files of the hand-off constraints now
keep the reset pins' set_max_delay and set_false_path -hold. The own check
(scripts/check_handoff.py) leaves one finding: the ss Liberty model's clock
offsets spread 0.061 ns away from the clock report's. The own checks under `make signoff` on route-14: the scan
shift through all twelve chains of the final netlist, the floorplan check, the
latency check (51 of 51, at most 12 cycles, drain at most 3,490 cycles at
four demappers), the four-state reset check and the reset-domain check pass; the
clock report fails on core_clk and `make sram-pin-slew` on the SRAM address
pins, as above.

CI (`.ci/run`, `make ci`) passed in a clean clone of 4610cb9 with an empty
HOME and 8 threads, in 21 min, and before that on c563de6 with 3 threads, in
25 min, beside route-14's detailed route. Later commits change only the
README.

## Using it

Required tools: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the sky130hd platform, the sky130A PDK with sky130_sram_macros, python3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, lint, the reference model's unit tests, the grant queue proof, the unit benches of the register port, lane chain and demapper, the reset-domain check, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to the clock tree, a database per stage under build/flow |
| `make route`, `make eco`, `make gds` | global and detailed route, the ECO stage on the routed and extracted layout, fill and GDS |
| `make handoff` | the hand-off views of the final database under build/handoff (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) and their checks; doc/integration.rst describes them |
| `make signoff` | GDS, then `signoff run signoff/raritan_dmr.toml` and the own checks: clock report, SRAM address pin slew, scan shift, floorplan check, latency, four-state reset, reset-domain check |
| `make report` | timing per clock and mode, congestion and the layout picture of the placed database |
| `tests/latency/run.sh`, `tests/read_side/run.sh` | read-to-port latency and the read side at two, four and six demappers |
| `tests/reset_x/run.sh` | no control output unknown after reset, in Icarus |
| `tests/unit/grant_queue/run.sh` | k-induction proof that the grant queue's head register holds the entry at the read pointer whenever the queue holds one |
| `tests/unit/demap/run.sh`, `tests/unit/config/run.sh`, `tests/unit/lanes/run.sh` | unit testbenches of the demapper (against the model), the register port with its tables and status transfer, and a lane chain |
| `tests/lint/run.sh` | Verilator lint of the RTL, with the waivers of tests/lint/waivers.vlt |
| `tests/rdc/run.sh` | reset-domain check on a Yosys netlist of the RTL: no register takes data or an enable from a register of its own clock that another domain's reset clears without a clock |
| `tests/throughput/run.sh`, `tests/skew/run.sh` | sweeps of the drain and the longest grant wait at two, four and six demappers (runs/throughput.rst), and of the lane skew that deskew absorbs (runs/skew.rst); about 15 minutes each, not in CI. The skew sweep sends symbols back to back with `IDLES=0` and builds the design with N demappers with `DEMAPPERS=N`. |
| `make sram-pin-slew` | worst transition at the SRAM addr0, addr1 and wmask0 pins per corner on sign-off's parasitics; fails where a pin lies beyond the macro's 0.04 ns table |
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
each run that decided something; runs/first-outline.rst keeps the first
outline and release 1.0.
