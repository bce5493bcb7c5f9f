#!/usr/bin/env bash
# ============================================================================
# run.sh  Clock report against memory clock buffers set back to BUFx4
# ============================================================================
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 tve_slice|tve_top WORK_DIR" >&2
    exit 2
fi
level=$1
work=$2

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}
good_netlist=$build/$level/6_final.v
spef=$build/$level/6_final.spef
report=$root/scripts/clock_report.sh
mkdir -p "$work"

# Broken copy
# Every memory clock buffer goes back to the BUFx4 that drove each memory
# before the buffers were sized from their load. The routed parasitics
# still fit, since the pins keep their names.
bad_netlist=$work/bufx4.v
sed -E 's/^([[:space:]]*)BUFx[0-9]+f?_ASAP7_75t_L([[:space:]]+clkbuf_memory_[0-9]+[[:space:]])/\1BUFx4_ASAP7_75t_L\2/' \
    "$good_netlist" >"$bad_netlist" || { echo "FAIL no broken netlist made from $good_netlist"; exit 1; }
changed=$(diff "$good_netlist" "$bad_netlist" | grep -c '^>')
if [ "$changed" -eq 0 ]; then
    echo "FAIL no memory clock buffer above BUFx4 in $good_netlist"
    exit 1
fi
echo "memory clock buffers set back to BUFx4: $changed"

# Good input
# The slow corner's slew line must pass here, so that the broken copy is
# seen to turn that line into a failure.
"$report" --level $level --mode func --work "$work/good" >"$work/good.txt"
good_line=$(grep -E "^  $level +SS " "$work/good.txt")
if [[ ! $good_line =~ \ PASS\  ]]; then
    echo "FAIL good input: ${good_line:-no slew line at SS} (see $work/good.txt)"
    exit 1
fi
echo "good: $good_line"

# Broken input
"$report" --level $level --mode func --work "$work/bad" --netlist "$bad_netlist" --spef "$spef" >"$work/bad.txt"
status=$?
bad_line=$(grep -E "^  $level +SS " "$work/bad.txt")
if [ $status -eq 1 ] && [[ $bad_line =~ \ FAIL\ +clkbuf_memory_ ]] && [ "$(tail -1 "$work/bad.txt")" != "CLOCKS PASS" ]; then
    echo "bad:  $bad_line"
    echo "ok   memory clock buffers at BUFx4 fail the slew limit at SS"
    exit 0
fi
echo "FAIL broken input: exit $status, ${bad_line:-no slew line at SS} (see $work/bad.txt)"
exit 1
