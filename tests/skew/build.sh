#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"
verilator --binary --timing -j "${JOBS:-3}" -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module skew_top \
  -Mdir "$out/obj" -o bench \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
  $files \
  tb/raritan_dmr_tb.sv \
  tests/skew/skew_top.sv > "$out/build.log" 2>&1
