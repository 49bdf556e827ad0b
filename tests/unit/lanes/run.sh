#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lanes/unit
mkdir -p "$out"

# run-time copy of the kit's SRAM model with its per-access messages off
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

verilator --binary --timing -j 4 --timescale 1ns/1ps --no-sched-zero-delay -O3 --output-split-cfuncs 0 -CFLAGS -O2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lane_chain -Mdir "$out/tb_lane_chain" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/rtl/dmr_sync.sv" \
  "$root/rtl/dmr_reset_sync.sv" \
  "$root/rtl/dmr_clock_gate.sv" \
  "$root/rtl/dmr_lane_rx.sv" \
  "$root/rtl/dmr_lane_fifo.sv" \
  "$root/rtl/dmr_deskew.sv" \
  "$root/rtl/dmr_ring_write.sv" \
  "$root/rtl/dmr_ring_bank.sv" \
  "$root/rtl/dmr_ring.sv" \
  "$root/tests/unit/lanes/tb_lane_chain.sv" > "$out/tb_lane_chain.build.log"

"$out/tb_lane_chain/Vtb_lane_chain" | tee "$out/tb_lane_chain.log"
grep -q '^PASS tb_lane_chain' "$out/tb_lane_chain.log"
