#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/unit
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal --top-module otx_checks_tb -Mdir "$out/obj" -o otx_checks_sim \
  rtl/otx_carry_tree.sv rtl/otx_notional.sv rtl/otx_checks.sv tests/checks/otx_checks_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/otx_checks_sim" "$@" | tee "$out/run.log"
verdict=$(grep -E "^CHECKS (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ "$verdict" = "CHECKS PASS" ]
