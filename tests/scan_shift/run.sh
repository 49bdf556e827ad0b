#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/scan
mkdir -p "$out"
out=$(cd "$out" && pwd)
flow=${FLOW_DIR:-$root/build/flow}
library=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
input=${1:-$flow/3_4_detail_place.odb}
stitch_log=${STITCH_LOG:-$flow/logs/3_2_scan_stitch.log}

rm -f "$out/sim.log"
trap 'status=$?; [ $status -eq 0 ] || grep -qs "^FAIL scan_shift" "$out/sim.log" || echo "FAIL scan_shift"' EXIT

# netlist
case $input in
  *.odb)
    netlist=$out/$(basename "$input" .odb).v
    rm -f "$netlist"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$input" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
    ;;
  *)
    netlist=$input
    ;;
esac
for file in "$netlist" "$stitch_log"; do
  test -s "$file" || { echo "cannot read $file"; exit 1; }
done

# tap and filler cells have no pins and no model
sed -E '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +[^ ]+ *\( *\);$/d' "$netlist" > "$out/netlist.v"

# cell models
# read_liberty leaves out the clock gate, whose function is a latch, so the
# project's own model of sky130_fd_sc_hd__sdlclkp_2 stands in for it
yosys -q -p "read_liberty -ignore_miss_func $library/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$library/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"
models="$out/cells.v $root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v $root/tests/models/sky130_fd_sc_hd__sdlclkp_4.v $out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# chain trace
python3 "$root/tests/scan_shift/chains.py" "$out/netlist.v" "$stitch_log" "$out/chains.args" $models

# simulation
rm -rf "$out/obj"
verilator --binary --timing -j 4 --threads 1 --top-module tb_scan_shift \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -Mdir "$out/obj" -o scan_shift \
  "$root/tests/scan_shift/tb_scan_shift.sv" "$out/netlist.v" $models > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; exit 1; }
"$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $(cat "$out/chains.args") > "$out/sim.log" 2>&1 ||
  { cat "$out/sim.log"; exit 1; }
grep -v '^- ' "$out/sim.log"
grep -q '^PASS scan_shift$' "$out/sim.log"
