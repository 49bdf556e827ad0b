# Raritan-DMR

Raritan-DMR is the upstream OFDMA frame demapper of a cable headend receiver.
It takes equalized subcarrier samples from the front-end die on four lanes,
stores each frame in a ring of ten SRAM banks, and reads it back minislot by
minislot through four max-log demappers into a codeword packer that feeds the
LDPC decoder with 6-bit LLRs. It is a flat sky130hd block at 75 MHz with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of route-17](runs/route-17.png)

**The block is not signed off, and release 2.0 is not made.** The outline is
derived with the macros counted, as the flow's floorplan command and sign-off
count utilization: a die of 3,320.74 x 2,371.84 um with the macro rows and a
595.68 um band in its southern part (doc/plan.rst). The first outline and
release 1.0 are kept in runs/first-outline.rst. Sign-off gives SIGNOFF
OPEN, 22 checks passed and every failure on the pending list: one setup path
in func mode at ss (-0.099 ns) stays open beside routing, antennas, DRC, LVS, slew, the clock trees
(clock pin slew at tt, core_clk insertion delay, skew and clock-path slew)
and the SRAM address pin slew. Hold is met in both modes at every corner. `signoff run
--release` was not run, since its bars allow nothing open.

The figures below come from route-17 (runs/route-17.rst). Its stages ran on
the content of 54ea923: synthesis to placement in a build folder that started
empty (route-16, of 9afe52c, whose placement is the same), then the clock tree
to sign-off and the own checks. Later commits change only records,
documents, the README, signoff/pending and the SRAM waiver's reason in
signoff/raritan_dmr.toml. No ECO script or metal patch exists outside the
flow's stages.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Starting utilization, cells, taps and macros over the core | 45% | 44.8% | floorplan stage, route-16 |
| Starting utilization, cells over the core free of macros (the first outline's count) | none | 10.8% (first outline: 42.1%, or 83.1% with taps and macros) | floorplan stage, route-16, rtl-3 |
| Outline | 1.4:1; locked limits 7.96 mm2, 3,340 um, 2,386 um | 3,320.74 x 2,371.84 um (7.876 mm2), 1.400:1 | route-17 |
| Global route on met1 to met4 | no overflow | no overflow, 15.36% of resources in use | route-17 |
| Detailed route | no fault | 35 faults after the routing stage, 18 after the ECO stage's route; sign-off's router check: 15 met4 spacing and 3 met4 short markers, 3 shorts | route-17 |
| Setup and hold, extracted, both modes, ss, tt and ff with OCV | 75 MHz, no miss | setup missed by 0.099 ns at one endpoint, func mode at ss; every other mode and corner met; worst hold +0.049 ns at ff | sign-off, route-17 |
| Electrical | SDC limits | 66 slew misses at ss (worst 1.056 ns), none at tt or ff; no capacitance miss | sign-off, route-17 |
| SRAM addr0 and addr1 pin slew | the macro's 0.04 ns, waived to the SDC's 0.75 ns | at most 0.815 ns at ss (addr0 0.784 ns), 0.495 ns at tt, 0.335 ns at ff, beyond the macro's tables | make sram-pin-slew, route-17 |
| Antennas | none | 176 nets | sign-off, route-17 |
| DRC, kit deck | none | 15 met4 spacing (m4.2), at SRAM pin edges | sign-off, route-17 |
| LVS | clean | 3 shorts: net26261 of bank 5 and the din0[18] nets of banks 8 and 9 joined to their unconnected dout0[6] pins | sign-off, route-17 |
| IR drop | 3% per rail | 0.04% (0.674 mV), an estimate on the typical-only SRAM model | sign-off, route-17 |
| Clock pin slew at tt | 150 ps | 373.12 ps, 4,546 of 9,663 pins over | sign-off, route-17 |
| Port registers' clock arrival | within 0.5 ns of the mean | met: none over, the farthest 0.196 ns from the mean | sign-off, route-17 |
| core_clk insertion delay and skew at sign-off, ss | 3.0 ns, 0.6 ns | 3.908 ns to the latest register, 0.836 ns skew (0.449 ns at tt) | clock report, route-17 |
| Lane clock skew | 0.5 ns | at most 0.273 ns | clock report, route-17 |
| Clock-path slew | 0.75 ns | core_clk 0.865 ns at ss, lane clocks at most 0.514 ns, reg_clk 0.343 ns | clock report, route-17 |
| Gray pointer buses, delay and spread | 5 ns, 1.5 ns | at most 1.468 ns and 1.171 ns | clock report, route-17 |
| Capture registers ahead of clk1 | 50 ps | at least 267 ps at ss, 85 ps at ff | clock report, route-17 |
| Drain of a 4096-QAM frame | 3,500 cycles | 3,464 (16,200-LLR codewords), 3,490 (1,120-LLR codewords) | bench test=workload, tests/latency |
| Read to LLR port | 12 cycles | at most 12 at 2, 4 and 6 demappers, no stall with llr_ready high | tests/latency, route-17's own checks |
| Lane skew absorbed by deskew | the Interface's 12 nibbles | 12 nibbles with idles and with symbols back to back, at 2, 4 and 6 demappers; 13 fails | tests/skew (runs/skew.rst) |
| Cells | about 38,000; locked limit 38,000, so sign-off's size check allows 57,000 | 41,877 after synthesis | sign-off, route-17 |

## Status

Closed on the RTL: the reference model and the self-checking bench, mutants
(28 of 30, control logic 20 of 20) and coverage, the latency and read-side
checks at two, four and six demappers with codewords of 16,200, 5,940 and
1,120 LLRs and one-minislot grants, the four-state reset check, the
reset-domain check and lint. The bench tests the RTL repairs: the lost flag of
the next frame number, deskew after a relock and after a false lock, frame
starts taken from deskew's wait with lane 0 about 12 nibbles late and no idles
(parts skew_no_idles and skew_no_idles25), the first reads after rst_reg_n,
and the grant taken after a core reset. Sign-off passes design, size, bench,
structure, equiv, coverage, crossings, placement, gatesim, mutants, grid,
macros, power, parasitics, corners, IR, constrained, exceptions, sdc, rtl and
goals on route-17.

Open, each in signoff/pending:

- Setup: one path in func mode at ss misses by 0.099 ns, from
  u_read_side.g_demap[1].u_demap.result_valid to a packer beat register; the
  ECO stage's repairs read +0.323 ns on the placement estimates of the nets
  that they changed. Every other mode and corner meets setup.
- Routing, LVS and DRC. The faults left lie at the SRAM pin edges; the three
  LVS shorts join input nets of three SRAMs (din0[18] on two of them) to
  unconnected dout0[6] pins.
- Antennas: 176 nets, on the nets that the ECO stage routes again, which its
  repeaters on long nets raised to 2,669 (route-16 left 43 antenna nets). The
  ECO stage has no antenna round after its route: repair_antennas stopped on
  DRT-0352 (route-12) and GRT-0183 (route-13), and a round of the stage's own
  left its diodes unconnected (route-13).
- Slew: 66 misses at ss (worst 1.056 ns), none at tt or ff.
- SRAM address pins. addr0 and addr1 reach 0.784 and 0.815 ns at ss, far beyond the
  0.04 ns where the macro's timing tables end. The waiver in
  signoff/raritan_dmr.toml holds them to the SDC's 0.75 ns instead; no buffer
  is placed beside them. The setup and hold figures of the SRAM address pins
  are therefore read beyond the tables, on top of resting on a typical-only
  model.
- Clock trees. Clock pin slew at tt is 373 ps against 150 ps. Six tree
  variants met it at the tree stage but for 38 pins, at 0.87 ns more
  core_clk insertion delay (runs/cts-slew.rst). core_clk reaches its latest
  register at 3.908 ns at ss (3.0 ns), with 0.836 ns of skew at ss (0.6 ns;
  0.449 ns at tt), and its clock-path slew is 0.865 ns (0.75 ns), at bank 3's
  clk0 pin, on a branch net that carries 0.17 pF of wire and 71 antenna
  diodes that the ECO stage leaves on it. The tree stage holds a tap whose
  registers start paths with under 2.0 ns of setup slack to fewer balance
  stages, but never more than 0.45 ns before its clock's latest register, and
  never a tap with a port register; the port registers arrive within
  0.196 ns of their mean. The lane clocks, reg_clk, the Gray buses and the
  capture lead meet their limits (runs/clock-report.rst).
- Hand-off: the Liberty models' clock offsets from the clock report spread
  over 0.092 ns at ss and 0.059 ns at tt (0.05 ns); the cause was not traced.
- Cells: 41,877 after synthesis against about 38,000 (runs/cells-1.rst).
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

`make handoff` built every view of route-17's final database under
build/handoff (not committed), each corner's timing model in a session of its
own. Both mode files of the hand-off constraints keep the reset pins'
set_max_delay and set_false_path -hold. The own check
(scripts/check_handoff.py) leaves two findings: the Liberty models' clock
offsets spread 0.092 ns (ss) and 0.059 ns (tt) away from the clock report's,
against 0.05 ns (route-14: 0.061 ns at ss alone). The own checks under `make signoff` on route-17: the scan
shift through all twelve chains of the final netlist, the floorplan check, the
latency check, the four-state reset check and the reset-domain check pass;
the clock report fails on core_clk and `make sram-pin-slew` on the SRAM
address pins, as above.

CI (`.ci/run`, `make ci`) passed in a clean clone of 54ea923 with an empty
HOME and 3 threads, in 17 min, beside route-17's detailed route, and again on
208392a beside route-17's second sign-off run. Later commits
change only records, documents, the README, signoff/pending and the SRAM
waiver's reason.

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
