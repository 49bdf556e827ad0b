#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
demappers=$2

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# with a DEMAPPERS value the bench sets it on its design, since Verilator sets parameters only at the top
bench=tb/raritan_dmr_tb.sv
if [ -n "$demappers" ]; then
  sed "s/^  raritan_dmr dut (/  raritan_dmr #(.DEMAPPERS($demappers)) dut (/" "$root/$bench" > "$out/raritan_dmr_tb.sv"
  grep -q "DEMAPPERS($demappers)" "$out/raritan_dmr_tb.sv"
  bench=$out/raritan_dmr_tb.sv
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"
verilator --binary --timing -j "${JOBS:-3}" -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module skew_top \
  -Mdir "$out/obj" -o bench \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
  $files \
  "$bench" \
  tests/skew/skew_top.sv > "$out/build.log" 2>&1
