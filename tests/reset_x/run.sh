#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/reset_x
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=${RTL_DIR:-$root/rtl}

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
# quiet copy, with the memory declared ahead of its first use as Icarus requires
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

iverilog -g2012 -o "$out/sim" -s tb_reset_x \
  "$root/tests/reset_x/tb_reset_x.sv" \
  "$rtl"/*.sv \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cd "$out"
vvp -n sim | tee sim.log
grep -q '^PASS' sim.log
