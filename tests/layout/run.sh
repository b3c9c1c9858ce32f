#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

variant=base
self_test=0
start=
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --variant) variant=$2; shift ;;
    --start) start=$2; shift ;;
    *) database=$1 ;;
  esac
  shift
done
database=${database:-build/flow/results/asap7/otx/$variant/6_final.odb}
settings=build/flow/plan/$variant/floorplan.json
for input in "$database" "$settings"; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "LAYOUT FAIL"
    exit 1
  fi
done

check() {
  openroad -python -exit scripts/check_layout.py -- --odb "$1" --plan flow/plan.toml --settings "$settings" 2>&1 \
    | grep -v "^\[WARNING ORD-0039\]"
}

stray() {
  sed -n 's/^[A-Z]*  clock layers: .* \([0-9][0-9]*\) shapes below M5 away from pins above the leaves.*/\1/p' "$1"
}

if [ $self_test -eq 0 ]; then
  mkdir -p build/scan
  check "$database" | tee build/scan/layout.log
  status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && echo "LAYOUT PASS" || echo "LAYOUT FAIL"

  # An ECO may add no stray clock shape to those of the database that it started from.
  if [ -n "$start" ]; then
    check "$start" > build/scan/layout-start.log
    layout_stray=$(stray build/scan/layout.log)
    start_stray=$(stray build/scan/layout-start.log)
    if [ -z "$layout_stray" ] || [ -z "$start_stray" ]; then
      echo "ECO CLOCK LAYERS FAIL: no clock layers line (see build/scan/layout.log and build/scan/layout-start.log)"
      exit 1
    fi
    if [ "$layout_stray" -le "$start_stray" ]; then
      echo "ECO CLOCK LAYERS PASS: $layout_stray shapes on the layout, $start_stray on its start"
    else
      echo "ECO CLOCK LAYERS FAIL: $layout_stray shapes on the layout, $start_stray on its start"
      status=1
    fi
  fi
  exit "$status"
fi

# SELF-TEST
# Each faulty copy must fail its own item, and that item must not fail the same way on the input.
# The legal copy adds shapes beside the band and at a clock pin, which must not be reported.
# Clock layers are judged against the input's own count of stray shapes, so that both copies can be
# shown on a layout that already fails the item: the faulty copy must report more, the legal one as many.
work=build/scan/layout-self-test
mkdir -p "$work"
declare -A expected=(
  [band-bounds]="^FAIL  band bounds:"
  [band-wire]="^FAIL  M7 band wires: [1-9]"
  [band-via]="^FAIL  M7 band vias: [1-9]"
  [band-strap]="^FAIL  M7 band straps: [1-9]"
  [utilization]="^FAIL  utilization:"
  [slvt]="^FAIL  SLVT share:"
  [clock-layer]="^FAIL  clock layers: .* shapes below M5 away from pins above the leaves"
  [legal]="^PASS  M7 band wires: 0 .*|^[A-Z]+  clock layers: .* shapes below M5 away from pins above the leaves"
)
check "$database" > "$work/input.log"
input_stray=$(stray "$work/input.log")
status=0
if [ -z "$input_stray" ]; then
  echo "input: no clock layers line (see $work/input.log)"
  echo "SELF-TEST FAIL"
  exit 1
fi
for fault in band-bounds band-wire band-via band-strap utilization slvt clock-layer legal; do
  if [ "$fault" != legal ] && [ "$fault" != clock-layer ] && grep -Eq "${expected[$fault]}" "$work/input.log"; then
    echo "$fault: the input already fails this item, so the fault cannot be shown"
    status=1
    continue
  fi
  openroad -python -exit tests/layout/bad_layout.py -- --odb "$database" --plan flow/plan.toml \
    --settings "$settings" --fault "$fault" --out "$work/$fault.odb" > "$work/$fault.make.log" 2>&1
  if [ ! -f "$work/$fault.odb" ]; then
    echo "$fault: copy not made (see $work/$fault.make.log)"
    status=1
    continue
  fi
  check "$work/$fault.odb" > "$work/$fault.log"
  fault_stray=$(stray "$work/$fault.log")
  case $fault in
    clock-layer) counted=$([ "${fault_stray:-0}" -gt "$input_stray" ] && echo yes) ;;
    legal) counted=$([ "${fault_stray:--1}" -eq "$input_stray" ] && echo yes) ;;
    *) counted=yes ;;
  esac
  if [ "$counted" = yes ] && [ "$(grep -Ec "${expected[$fault]}" "$work/$fault.log")" -ge "$([ "$fault" = legal ] && echo 2 || echo 1)" ]; then
    grep -E "${expected[$fault]}" "$work/$fault.log" | cut -c 1-200 | sed "s/^/$fault: /"
  else
    echo "$fault: not as expected (see $work/$fault.log)"
    status=1
  fi
  rm -f "$work/$fault.odb"
done
[ $status -eq 0 ] && echo "SELF-TEST PASS" || echo "SELF-TEST FAIL"
exit $status
