#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/rdc
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=${RTL_DIR:-$root/rtl}
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

cat > "$out/cells.v" <<'CELLS'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_2 (output GCLK, input SCE, input GATE, input CLK);
endmodule
CELLS

# netlist in functional mode: test_mode is tied low, since in test mode every
# reset is driven from its pin by design
netlist() {
  name=$1
  top=$2
  shift 2
  cat > "$out/$name.ys" <<SCRIPT
read_verilog -lib $out/cells.v
read_verilog -lib $sram
read_slang --keep-hierarchy --top $top $*
hierarchy -top $top
write_json $out/${name}_hierarchy.json
design -reset
read_verilog -lib $out/cells.v
read_verilog -lib $sram
read_slang --top $top $*
hierarchy -top $top
proc
memory
flatten
delete -port $top/test_mode
connect -set test_mode 1'b0
opt -fast
techmap
opt -fast
opt_clean
write_json $out/$name.json
SCRIPT
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null
}

# the check must find the race in a small case and pass its mended form
status=0
for case in rdc_race rdc_race_mended; do
  netlist "$case" "$case" "$root/tests/cases/$case.sv" "$rtl/dmr_reset_sync.sv" "$rtl/dmr_sync.sv"
  if python3 "$root/tests/rdc/check.py" "$out/$case.json" --hierarchy "$out/${case}_hierarchy.json" \
       --top "$case" --reset-pins rst_a_n,rst_b_n > "$out/$case.txt"; then
    result=pass
  else
    result=fail
  fi
  cat "$out/$case.txt"
  case $case in
    rdc_race) expected=fail ;;
    *) expected=pass ;;
  esac
  if [ $result != $expected ]; then
    echo "FAIL rdc: case $case gave $result, expected $expected"
    status=1
  fi
done

netlist raritan_dmr raritan_dmr "$rtl"/*.sv
python3 "$root/tests/rdc/check.py" "$out/raritan_dmr.json" --hierarchy "$out/raritan_dmr_hierarchy.json" \
  --top raritan_dmr --config "$root/signoff/raritan_dmr.toml" > "$out/raritan_dmr.txt" || status=1
cat "$out/raritan_dmr.txt"
exit $status
