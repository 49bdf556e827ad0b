#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/throughput
mkdir -p "$out"
out=$(cd "$out" && pwd)

lengths=${LENGTHS:-16200 1120}
spacings=${SPACINGS:-0 1}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}

for demappers in ${DEMAPPERS_LIST:-2 4 6}; do
  sh "$root/tests/throughput/build.sh" "$demappers" "$out" || { echo "FAIL build with DEMAPPERS=$demappers"; exit 1; }
done

for length in $lengths; do
  for spacing in $spacings; do
    for seed in $seeds; do
      python3 "$root/tests/throughput/cases.py" "$out/tests/cases" --length "$length" --spacing "$spacing" \
        --seed "$seed" --frames "${FRAMES:-4}" > /dev/null
    done
  done
done

# one bisection over the wait for each combination, three at a time
for demappers in ${DEMAPPERS_LIST:-2 4 6}; do
  for length in $lengths; do
    for spacing in $spacings; do
      for seed in $seeds; do
        echo "$demappers $length $spacing $seed $out"
      done
    done
  done
done | xargs -P "${PARALLEL:-3}" -L 1 sh "$root/tests/throughput/bisect.sh" | sort -n -k2 -k3 -k4 -k5 > "$out/results.txt"

echo "demappers length spacing seed longest_wait drain_cycles predicted"
sed 's/^RESULT //' "$out/results.txt"

# a combination that loses a frame with no wait counts as -1
echo "worst over seeds"
awk '{ wait = $6 == "none" ? -1 : $6; key = $2 " " $3 " " $4
       if (!(key in worst) || wait < worst[key]) { worst[key] = wait; drain[key] = $7 } }
     END { for (key in worst) print key, worst[key], drain[key] }' "$out/results.txt" | sort -n
