#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

for tool in rumur cc timeout sed; do
  command -v $tool >/dev/null 2>&1 || { echo "model: $tool not found" >&2; exit 1; }
done

failures=0
printf '%-30s %-8s %-8s %12s %8s\n' run expect result states seconds

# check NAME MODEL EXPECT CONSTANT=VALUE...
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  : > "$out/$name.sed"
  for setting in "$@"; do
    printf 's/^\\(  %s : \\)[^;]*;/\\1%s;/\n' "${setting%%=*}" "${setting#*=}" >> "$out/$name.sed"
  done
  sed -f "$out/$name.sed" "$root/model/$model.m" > "$out/$name.m"
  for setting in "$@"; do
    grep -q "^  ${setting%%=*} : ${setting#*=};" "$out/$name.m" || { echo "model: $name has no constant $setting" >&2; exit 1; }
  done

  rumur --threads 2 --pack-state off --colour off "$out/$name.m" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1 &&
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1
  if [ $? -ne 0 ]; then
    printf '%-30s %-8s %-8s\n' "$name" "$expect" build
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    result=timeout
  elif [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    result=pass
  elif grep -q 'error(s) found' "$out/$name.log"; then
    result=fail
  else
    result=crash
  fi
  printf '%-30s %-8s %-8s %12s %8s\n' "$name" "$expect" "$result" "${states:-?}" "$seconds"
  [ "$result" = "$expect" ] || failures=$((failures + 1))
  if [ "$result" = fail ]; then
    grep -A2 'error trace for' "$out/$name.log" | sed -n 3p
  fi
}

# PIPELINE
check pipeline_sequence otx_pipeline pass TABLE=1
check pipeline_token otx_pipeline pass TABLE=2
check pipeline_position otx_pipeline pass TABLE=3
check pipeline_position_next_write otx_pipeline pass TABLE=3 FILL_LATE=false
check pipeline_frames otx_pipeline pass TABLE=0 FRAMES=true

# MESSAGES
check messages_crossing otx_messages pass
check messages_traffic otx_messages pass CROSSING=false TRAFFIC=true

# PLANTED FAULTS
check pipeline_oldest_not_forwarded otx_pipeline fail TABLE=1 FAULT=1
check pipeline_backup_part_early otx_pipeline fail TABLE=0 FRAMES=true FAULT=2
check pipeline_fill_window otx_pipeline fail TABLE=3 FAULT=3
check messages_core_reset_ignored otx_messages fail FAULT=1
check messages_preset_drops_request otx_messages fail FAULT=2
check messages_no_ready_delay otx_messages fail READY_DELAY=0

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) gave an unexpected result" >&2
  exit 1
fi
