#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Generate, compile and check both protocol models
# ============================================================================
#
# Usage: run_models.sh OUTPUT_DIR [--faults]
# With --faults each deliberate fault is also switched on, one at a time, and
# must be caught.  Fault runs use one thread, so that the search is breadth
# first and the counterexample is the shortest one and repeatable.

set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 OUTPUT_DIR [--faults]" >&2
  exit 2
fi
output=$1
faults=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (install the rumur package)" >&2
    exit 1
  fi
done
mkdir -p "$output" || exit 1

# check NAME SOURCE EXPECT [THREADS], EXPECT is pass or fail
check() {
  local name=$1 source=$2 expect=$3 count=${4:-$threads}
  local log=$output/$name.log
  local start end status

  if ! rumur --threads "$count" --pack-state off --deadlock-detection stuck \
       --output "$output/$name.c" "$source" > "$output/$name.gen.log" 2>&1; then
    echo "FAIL: $name: rumur could not generate the checker"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread \
       > "$output/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the checker did not compile"
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$output/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL: $name: over the limit of $limit s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name: $states, $((end - start)) s"
      return 0
    fi
    echo "FAIL: $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    return 1
  fi
  if [ $status -ne 0 ] && grep -q 'error(s) found' "$log"; then
    echo "PASS: $name caught ($states): $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    return 0
  fi
  echo "FAIL: $name: the fault was not caught"
  return 1
}

# variant NAME SOURCE CONSTANT writes SOURCE with CONSTANT set to 1
variant() {
  local name=$1 source=$2 constant=$3
  sed "s/^\(  $constant *: \)0;/\11;/" "$source" > "$output/$name.m"
  if ! grep -q "^  $constant *: 1;" "$output/$name.m"; then
    echo "FAIL: $name: constant $constant not found"
    return 1
  fi
}

failed=0

check tve_messages "$here/tve_messages.m" pass || failed=1
check tve_pipeline "$here/tve_pipeline.m" pass || failed=1

if [ "$faults" = --faults ]; then
  for constant in FAULT_COMMIT_UNORDERED FAULT_WRITE_BEHIND_COMMIT; do
    name=tve_messages_$constant
    variant "$name" "$here/tve_messages.m" "$constant" || { failed=1; continue; }
    check "$name" "$output/$name.m" fail 1 || failed=1
  done
  for constant in FAULT_COMMIT_UNORDERED FAULT_SINGLE_STAGING FAULT_WRITE_BEHIND_COMMIT; do
    name=tve_pipeline_$constant
    variant "$name" "$here/tve_pipeline.m" "$constant" || { failed=1; continue; }
    check "$name" "$output/$name.m" fail 1 || failed=1
  done
fi

exit $failed
