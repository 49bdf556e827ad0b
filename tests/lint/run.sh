#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/lint
mkdir -p "$out"
out=$(cd "$out" && pwd)

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cp "$sram" "$out/"

# an output left open on purpose is written as an empty connection
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module raritan_dmr \
  "$root/tests/lint/waivers.vlt" \
  "$root"/rtl/*.sv \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" 2>&1 | tee "$out/lint.log"
if grep -q '^%' "$out/lint.log"; then
  echo "FAIL lint"
  exit 1
fi
echo "PASS lint"
