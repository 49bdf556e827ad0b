#!/bin/sh
set -e

demappers=$1
length=$2
spacing=$3
seed=$4
out=$5
test=throughput_${length}_${spacing}_${seed}

# a run keeps the full rate when the bench passes, apart from its drain bound at
# other than four demappers, and no frame is lost
run() {
  log="logs/$test.d$demappers.w$1.log"
  ./obj"$demappers"/bench +test="$test" +wait="$1" +verilator+seed+"$seed" > "$log" 2>&1 || true
  ! grep -q 'PROBE.*\(overflow\|abandoned\|refused\)' "$log" || return 1
  grep -q '^BENCH PASS' "$log" && return 0
  grep -q '^BENCH FAIL' "$log" || return 1
  [ "$demappers" != 4 ] || return 1
  ! grep '^ERROR' "$log" | grep -vq 'drained in [0-9]* cycles with llr_ready high, above 3500'
}

cd "$out"
mkdir -p logs
low=1
if ! run $low; then
  echo "RESULT $demappers $length $spacing $seed none $(sed -n 's/^FIGURE drain_cycles //p' "$log")"
  exit 0
fi

# the release follows the grant by a fixed count, so the smallest margin between a release
# and the symbol that needs its slots gives the longest wait, which two runs confirm
margin=$(sed -n 's/^PROBE .* spare slots, \([0-9]*\) cycles after the release/\1/p' "$log" | sort -n | head -1)
high=${WAIT_MAX:-4096}
if run "$margin"; then
  low=$margin
  if run $((margin + 1)); then low=$((margin + 1)); else high=$((margin + 1)); fi
else
  high=$margin
fi
while [ $((high - low)) -gt 1 ]; do
  middle=$(((low + high) / 2))
  if run $middle; then low=$middle; else high=$middle; fi
done

log="logs/$test.d$demappers.w$low.log"
drain=$(sed -n 's/^FIGURE drain_cycles //p' "$log")
echo "RESULT $demappers $length $spacing $seed $low $drain $margin"
