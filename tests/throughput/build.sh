#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
demappers=$1
out=$2

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# the bench with DEMAPPERS set on its design, since Verilator sets parameters only at the top
sed "s/^  raritan_dmr dut (/  raritan_dmr #(.DEMAPPERS($demappers)) dut (/" "$root/tb/raritan_dmr_tb.sv" > "$out/raritan_dmr_tb.sv"
grep -q "DEMAPPERS($demappers)" "$out/raritan_dmr_tb.sv"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"
verilator --binary --timing -j "${JOBS:-3}" -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module throughput_top \
  -Mdir "$out/obj$demappers" -o bench \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
  $files \
  "$out/raritan_dmr_tb.sv" \
  tests/throughput/throughput_top.sv > "$out/build$demappers.log" 2>&1
