#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_demap
mkdir -p "$out"
out=$(cd "$out" && pwd)

iverilog -g2012 -o "$out/sim" \
  "$root/tests/unit/demap/tb_dmr_demap.sv" \
  "$root/rtl/dmr_demap.sv" \
  "$root/rtl/dmr_clock_gate.sv" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v"
cd "$out"
vvp -n sim | tee sim.log
grep -q '^PASS' sim.log
python3 "$root/tests/unit/demap/check_model.py" "$root/model" demap_results.txt
