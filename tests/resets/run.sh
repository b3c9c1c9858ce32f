#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESETS_OUT:-$root/build/resets}
mkdir -p "$out"
cd "$root"

if [ $# -eq 0 ]; then
  set -- divider_reset_line
fi

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# BUILD
# Same options as the sign-off bench at the default QUEUE_DEPTH. The clock gate cell comes from the
# four-state bench, because the kit's cell has no model of its own in the repository.
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module otx_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
  --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
  tb/models/*.v tests/fourstate/ICGx2_ASAP7_75t_L.v $sources tb/otx_tb_pkg.sv tb/otx_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "BENCH FAIL build"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "BENCH FAIL compile"; exit 1; }

# RUNS
failed=0
for test in "$@"; do
  log=$out/run.test=$test.log
  status=0
  timeout 600 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.8 > "$log" 2>&1 || status=$?
  grep -E "^BENCH (PASS|FAIL)" "$log" | sed "s/^/$test: /" || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "$test: failed, exit status $status, log $log"
    failed=1
  fi
done
exit $failed
