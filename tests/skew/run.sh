#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)

# IDLES=0 sends the symbols back to back, and DEMAPPERS builds the design with that many demappers
name=skew
idles=
if [ "${IDLES:-1}" = 0 ]; then
  name=${name}_no_idles
  idles=--no-idles
fi
if [ -n "$DEMAPPERS" ]; then
  name=${name}_demappers$DEMAPPERS
fi
out=${BUILD_DIR:-$root/build}/$name
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)

spacings=${SPACINGS:-0 1}
skews=${SKEWS:-4 5 6 7 8 9 10 11 12 13 14 15 16}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}

sh "$root/tests/skew/build.sh" "$out" "$DEMAPPERS" || { echo "FAIL build"; exit 1; }

for spacing in $spacings; do
  for nibbles in $skews; do
    for direction in early late; do
      for seed in $seeds; do
        python3 "$root/tests/skew/cases.py" "$out/tests/cases" --nibbles "$nibbles" --direction "$direction" \
          --seed "$seed" --spacing "$spacing" $idles > /dev/null
        echo "$spacing $nibbles $direction $seed $out"
      done
    done
  done
done | xargs -P "${PARALLEL:-3}" -L 1 sh "$root/tests/skew/run_one.sh" | sort -k2n -k3n -k4 -k5n > "$out/results.txt"

echo "spacing nibbles direction seed verdict full_drops deskew_errors stored deepest_fill largest_lag"
sed 's/^RESULT //' "$out/results.txt"

# one row per skew and direction; a skew is absorbed when every seed passes
echo "spacing nibbles direction passed runs full_drops deskew_errors deepest_fill"
awk '{ key = $2 " " $3 " " $4; runs[key]++; if ($6 == "pass") passed[key]++
       full[key] += $7; errors[key] += $8; if ($10 > deepest[key]) deepest[key] = $10 }
     END { for (key in runs) print key, passed[key] + 0, runs[key], full[key], errors[key], deepest[key] }' \
  "$out/results.txt" | sort -k1n -k2n -k3

echo "spacing largest_absorbed smallest_failing"
awk '{ key = $2; if ($6 != "pass") { if (!(key in failing) || $3 < failing[key]) failing[key] = $3 }
       seen[key] = 1; skew[key " " $3] = 1 }
     END { for (key in seen) { largest = -1
             for (entry in skew) { split(entry, part, " ")
               if (part[1] == key && (!(key in failing) || part[2] < failing[key]) && part[2] > largest) largest = part[2] }
             print key, largest, (key in failing) ? failing[key] : "none" } }' "$out/results.txt" | sort -n
