#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/views

# Reads one SDC view with the netlist and SPEF beside it in plain OpenSTA. Any warning while the design and
# constraints are read fails, as do an error, a missing file and a run that does not reach its end.
read_back() {
  local views=$1 sdc=$2 log=$3
  if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set, so the kit's libraries can't be found" | tee "$log"
    return 1
  fi
  local tool
  tool=$(grep -En '^\s*(source|proc|if|foreach|namespace)\b|env\(' "$sdc" 2>/dev/null)
  if [ -n "$tool" ]; then
    echo "$tool" | head -5 | tee "$log"
    echo "readback: $(basename "$sdc") is not a plain SDC"
    return 1
  fi
  OTX_VIEWS_DIR=$views OTX_READBACK_SDC=$sdc timeout 1200 sta -threads 2 -no_init -no_splash -exit "$here/readback.tcl" > "$log" 2>&1
  local code=$?
  local warnings
  warnings=$(sed -n '/^readback: design begin/,/^readback: design end/p' "$log" | grep -Ei 'warning|error|not found')
  grep '^readback:' "$log" | grep -v 'design begin\|design end'
  if [ -n "$warnings" ]; then
    echo "$warnings" | head -20
    echo "readback: $(basename "$sdc") read with $(echo "$warnings" | wc -l) warning lines"
    return 1
  fi
  if [ $code -ne 0 ] || ! grep -q '^readback: done' "$log" || ! grep -q '^readback: design end' "$log"; then
    tail -5 "$log"
    echo "readback: $(basename "$sdc") did not read through (exit $code)"
    return 1
  fi
  return 0
}

# SELF-TEST
# A copy of the func view with presetn misnamed in the reset bound, the sign-off's own func.sdc and a
# missing SDC must all fail. The misnamed port is one of three in its list, so the timer only warns and
# reads on.
if [ "${1:-}" = "--self-test" ]; then
  views=$(cd "${2:?views folder}" && pwd)
  work=$views/readback
  mkdir -p "$work"
  sed '0,/^\( *\)\[get_ports {presetn}\]/s//\1[get_ports {preset_n}]/' "$views/otx_func.sdc" > "$work/misnamed.sdc"
  if cmp -s "$views/otx_func.sdc" "$work/misnamed.sdc"; then
    echo "SELF-TEST FAIL: the misnamed copy was not made"
    exit 1
  fi
  cp "$root/constraints/func.sdc" "$work/sourced.sdc"
  declare -A expected=(
    [misnamed]="port 'preset_n' not found"
    [sourced]="is not a plain SDC"
    [missing]="missing file .*missing.sdc"
  )
  status=0
  for case in misnamed sourced missing; do
    if read_back "$views" "$work/$case.sdc" "$work/$case.log" > "$work/$case.out"; then
      echo "$case: READBACK PASS on a bad SDC"
      status=1
    elif ! grep -q "${expected[$case]}" "$work/$case.out"; then
      echo "$case: failed, but not for the expected reason (see $work/$case.out)"
      status=1
    else
      grep -m1 "${expected[$case]}" "$work/$case.out" | sed "s/^/$case: /"
    fi
  done
  [ $status -eq 0 ] && echo "SELF-TEST PASS" || echo "SELF-TEST FAIL"
  exit $status
fi

views=$(cd "${1:?views folder}" && pwd)
mkdir -p "$views/readback"
status=0
for mode in func shift; do
  echo "== $mode"
  read_back "$views" "$views/otx_$mode.sdc" "$views/readback/$mode.log" || status=1
done
[ $status -eq 0 ] && echo "READBACK PASS" || echo "READBACK FAIL"
exit $status
