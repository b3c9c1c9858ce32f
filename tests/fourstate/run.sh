#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/infra/fourstate
mkdir -p "$out"
cd "$root"

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -gsupported-assertions -s otx_fourstate_tb -o "$out/otx_fourstate.vvp" \
  $sources tb/models/*.v tests/fourstate/ICGx2_ASAP7_75t_L.v tests/fourstate/otx_fourstate_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/otx_fourstate.vvp" "$@" | tee "$out/run.log"
if grep -q "^ERROR" "$out/run.log"; then
  echo "FOURSTATE FAIL: an RTL assertion failed"
  exit 1
fi
verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ "$verdict" = "FOURSTATE PASS" ]
