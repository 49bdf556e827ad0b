#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/read_side
mkdir -p "$out"
out=$(cd "$out" && pwd)

cases="full_rate qpsk_pilots mixed wide ready_random pacing_random bases bases_wide"
python3 "$root/tests/read_side/cases.py" "$out/cases" $cases

status=0
for demappers in ${DEMAPPERS_LIST:-2 4 6}; do
  if ! sh "$root/tests/read_side/build.sh" "$demappers" "$out"; then
    echo "FAIL build with DEMAPPERS=$demappers, see $out/build$demappers.log"
    status=1
    continue
  fi
  for name in $cases; do
    log="$out/$name.d$demappers.log"
    if "$out/obj$demappers/tb" "$out/cases/$name.txt" > "$log" 2>&1; then
      echo "PASS $name DEMAPPERS=$demappers: $(grep '^case' "$log")"
    else
      echo "FAIL $name DEMAPPERS=$demappers"
      grep '^FAIL' "$log" | head -5
      status=1
    fi
  done
done

exit $status
