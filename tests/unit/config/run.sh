#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_config
mkdir -p "$out"
out=$(cd "$out" && pwd)

iverilog -g2012 -o "$out/sim" -s tb_config \
  "$root/tests/unit/config/tb_config.sv" \
  "$root/rtl/dmr_regs.sv" \
  "$root/rtl/dmr_tables.sv" \
  "$root/rtl/dmr_status_xfer.sv" \
  "$root/rtl/dmr_sync.sv" \
  "$root/rtl/dmr_reset_sync.sv" \
  "$root/rtl/dmr_clock_gate.sv" \
  "$root/rtl/dmr_gated_register.sv" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v"
cd "$out"
vvp -n sim | tee sim.log
grep -q '^PASS' sim.log
