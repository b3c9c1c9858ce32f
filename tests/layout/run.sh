#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

variant=base
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --variant) variant=$2; shift ;;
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

if [ $self_test -eq 0 ]; then
  mkdir -p build/scan
  check "$database" | tee build/scan/layout.log
  status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && echo "LAYOUT PASS" || echo "LAYOUT FAIL"
  exit "$status"
fi

# SELF-TEST
# Each faulty copy must fail its own item, and that item must not fail the same way on the input.
# The legal copy adds shapes beside the band and at a clock pin, which must not be reported.
work=build/scan/layout-self-test
mkdir -p "$work"
declare -A expected=(
  [band-bounds]="^FAIL  band bounds:"
  [band-wire]="^FAIL  M7 band wires: [1-9]"
  [band-via]="^FAIL  M7 band vias: [1-9]"
  [band-strap]="^FAIL  M7 band straps: [1-9]"
  [utilization]="^FAIL  utilization:"
  [slvt]="^FAIL  SLVT share:"
  [clock-layer]="^FAIL  clock layers: .* [1-9][0-9]* shapes below M5 away from pins above the leaves"
  [legal]="^PASS  M7 band wires: 0 .*|^[A-Z]+  clock layers: .* 0 shapes below M5 away from pins above the leaves"
)
check "$database" > "$work/input.log"
status=0
for fault in band-bounds band-wire band-via band-strap utilization slvt clock-layer legal; do
  if [ "$fault" != legal ] && grep -Eq "${expected[$fault]}" "$work/input.log"; then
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
  if [ "$(grep -Ec "${expected[$fault]}" "$work/$fault.log")" -ge "$([ "$fault" = legal ] && echo 2 || echo 1)" ]; then
    grep -E "${expected[$fault]}" "$work/$fault.log" | cut -c 1-200 | sed "s/^/$fault: /"
  else
    echo "$fault: not as expected (see $work/$fault.log)"
    status=1
  fi
  rm -f "$work/$fault.odb"
done
[ $status -eq 0 ] && echo "SELF-TEST PASS" || echo "SELF-TEST FAIL"
exit $status
