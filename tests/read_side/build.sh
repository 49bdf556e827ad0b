#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
demappers=$1
out=$2

verilator --cc --exe --build -j "${JOBS:-3}" -O2 --public-flat-rw --vpi \
  -GDEMAPPERS="$demappers" --top-module dmr_read_side \
  -Mdir "$out/obj$demappers" -o tb \
  "$root/tests/read_side/tb_read_side.cpp" \
  "$root/rtl/dmr_read_side.sv" \
  "$root/rtl/dmr_grant_queue.sv" \
  "$root/rtl/dmr_walker.sv" \
  "$root/rtl/dmr_read_column.sv" \
  "$root/rtl/dmr_read_skid.sv" \
  "$root/rtl/dmr_packer.sv" \
  "$root/rtl/dmr_demap.sv" \
  "$root/rtl/dmr_clock_gate.sv" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v" > "$out/build$demappers.log" 2>&1
