#!/bin/sh
set -e

spacing=$1
nibbles=$2
direction=$3
seed=$4
out=$5
test=skew_${nibbles}_${direction}_${spacing}_${seed}

cd "$out"
log="logs/$test.log"
./obj/bench +test="$test" +verilator+seed+"$seed" > "$log" 2>&1 || true

# frames 2, 4 and 5 must be stored; frame 3 is abandoned by its own deskew error
verdict=fail
grep -q '^BENCH PASS' "$log" && verdict=pass
full=$(grep -c 'PROBE .* lane [0-3] full' "$log" || true)
errors=$(grep -c 'PROBE .* deskew error' "$log" || true)
stored=$(sed -n 's/^PROBE [0-9]* stored frame \([0-9]*\)/\1/p' "$log" | tr '\n' ',' | sed 's/,$//')
deepest=$(sed -n 's/^PROBE deepest fill //p' "$log" | tr ' ' '\n' | sort -n | tail -1)
lag=$(sed -n 's/^PROBE [0-9]* frame start lag //p' "$log" | tr ' ' '\n' | sort -g | tail -1)
echo "RESULT $spacing $nibbles $direction $seed $verdict ${full:-0} ${errors:-0} ${stored:--} ${deepest:--} ${lag:--}"
