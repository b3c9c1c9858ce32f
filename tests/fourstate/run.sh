#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_OUT:-$root/build/infra/fourstate}
mkdir -p "$out"
cd "$root"

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -gsupported-assertions -s otx_fourstate_tb -o "$out/otx_fourstate.vvp" \
  $sources tb/models/*.v tests/fourstate/ICGx2_ASAP7_75t_L.v tests/fourstate/otx_fourstate_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/otx_fourstate.vvp" "$@" | tee "$out/run.log"
# An RTL assertion counts from the bench's check time on. Before it, the domain
# resets themselves are still unknown, and an assertion guarded by them fires.
check_from_ps=$(awk '/^FOURSTATE controls checked from/ { print $5 * 1000 }' "$out/run.log")
late_errors=$(awk -v from="${check_from_ps:-0}" '
  /^ERROR/ { pending = $0; next }
  pending != "" && /Time:/ { if ($2 + 0 >= from) print pending; pending = "" }
' "$out/run.log")
if [ -z "$check_from_ps" ] || [ -n "$late_errors" ]; then
  echo "$late_errors"
  echo "FOURSTATE FAIL: an RTL assertion failed after the check time"
  exit 1
fi
verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ "$verdict" = "FOURSTATE PASS" ]
