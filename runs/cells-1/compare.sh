#!/bin/sh
# compares the RTL's demapper with a form of runs/cells-1.rst over every input
# usage: runs/cells-1/compare.sh runs/cells-1/demap_form_c.patch [more patches]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed 's/^module dmr_demap\b/module dmr_demap_reference/' "$root/rtl/dmr_demap.sv" > "$work/dmr_demap_reference.sv"
cp "$root/rtl/dmr_demap.sv" "$work/dmr_demap.sv"
for patch in "$@"; do
  patch -s -p2 -d "$work" < "$patch"
done
iverilog -g2012 -o "$work/sim" -s tb_compare "$root/runs/cells-1/tb_compare.sv" \
  "$work/dmr_demap_reference.sv" "$work/dmr_demap.sv" "$root/rtl/dmr_gated_register.sv" \
  "$root/rtl/dmr_clock_gate.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v"
vvp -n "$work/sim" | tee "$work/sim.log"
grep -q '^PASS compare' "$work/sim.log"
