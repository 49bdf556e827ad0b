#!/bin/sh
# proof that the grant queue's head register holds the entry at the read pointer
# whenever the queue holds one (k-induction in SymbiYosys); any result but PASS fails
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_grant_queue
mkdir -p "$out"
out=$(cd "$out" && pwd)

cp "$root/tests/unit/grant_queue/grant_queue.sby" "$out/"
sed -i "s#^\.\./\.\./\.\./rtl/#$root/rtl/#" "$out/grant_queue.sby"
cd "$out"
sby -f grant_queue.sby > sby.log 2>&1 || true
tail -3 sby.log
if grep -q "DONE (PASS, rc=0)" sby.log; then
  echo "PASS grant queue head proof"
else
  echo "FAIL grant queue head proof, see $out/sby.log"
  exit 1
fi
