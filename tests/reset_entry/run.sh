#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
out=${RESET_ENTRY_OUT:-$root/build/reset_entry}
limit=${RESET_ENTRY_TIMEOUT:-300}

give_up() {
  echo "RESET_ENTRY FAIL: $1"
  exit 1
}

# OPTIONS
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || give_up "--rtl needs a directory"
      [ -d "$2" ] || give_up "no RTL directory $2"
      rtl=$(cd "$2" && pwd)
      shift 2
      ;;
    *)
      give_up "unknown argument $1 (usage: run.sh [--rtl DIR])"
      ;;
  esac
done

# TOOLS AND SOURCES
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done

names=$(python3 -c "import json, sys; print(' '.join(f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files']))" \
  "$root/design.json") || give_up "design.json not read"
sources=""
for name in $names; do
  [ -f "$rtl/$name" ] || give_up "$rtl/$name missing"
  sources="$sources $rtl/$name"
done
models="$root/tb/models/fakeram7_256x32.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram_256x128.v \
  $root/tests/fourstate/ICGx2_ASAP7_75t_L.v"
for model in $models; do
  [ -f "$model" ] || give_up "$model missing"
done
echo "RESET_ENTRY RTL $rtl"

# ONE BUILD AND RUN A DEPTH
status=0
for depth in 2 3 6; do
  work=$out/depth$depth
  mkdir -p "$work"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module otx_reset_entry_tb -DOTX_QUEUE_DEPTH=$depth -Mdir "$work/obj" -o otx_reset_entry_sim \
    $sources $models "$root/tests/reset_entry/otx_reset_entry_tb.sv" > "$work/build.log" 2>&1 || {
    tail -n 40 "$work/build.log"
    give_up "build at QUEUE_DEPTH $depth, see $work/build.log"
  }

  timeout "$limit" "$work/obj/otx_reset_entry_sim" +verilator+seed+1 > "$work/run.log" 2>&1
  code=$?
  grep -E "^RESET_ENTRY" "$work/run.log"
  verdict=$(grep -E "^RESET_ENTRY (PASS|FAIL)" "$work/run.log" | tail -n 1)
  if [ $code -eq 124 ]; then
    echo "RESET_ENTRY FAIL: time-out after $limit s at QUEUE_DEPTH $depth"
    status=1
  elif [ $code -ne 0 ] || [ "$verdict" != "RESET_ENTRY PASS" ]; then
    echo "RESET_ENTRY FAIL: QUEUE_DEPTH $depth (exit $code, verdict '${verdict:-none}'), see $work/run.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "RESET_ENTRY PASS"
else
  echo "RESET_ENTRY FAIL"
fi
exit $status
