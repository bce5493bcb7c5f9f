#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain of a level
# ============================================================================
# usage: scan_shift.sh LEVEL [--slice NETLIST] [--top NETLIST] [--work DIR]
# The simulator command comes from $SIMULATOR (tools/simulate.sh by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
simulator=${SIMULATOR:-$root/tools/simulate.sh}

usage() {
    echo "usage: $0 tve_slice|tve_top [--slice NETLIST] [--top NETLIST] [--work DIR]" >&2
    exit 2
}

fail() {
    echo "SCAN FAIL ($*)"
    exit 1
}

# The newest netlist a level's flow has written
latest_netlist() {
    ls -t "$build/$1"/6_final.v "$build/$1"/3_place.v 2>/dev/null | head -1
}

[ $# -ge 1 ] || usage
level=$1
shift
slice_netlist=""
top_netlist=""
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --slice) [ $# -ge 2 ] || usage; slice_netlist=$2; shift 2 ;;
        --top)   [ $# -ge 2 ] || usage; top_netlist=$2; shift 2 ;;
        --work)  [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        *)       usage ;;
    esac
done
case $level in
    tve_slice) bench=tve_scan_slice_tb ;;
    tve_top)   bench=tve_scan_top_tb ;;
    *)         usage ;;
esac

# Inputs
[ -n "$slice_netlist" ] || slice_netlist=$(latest_netlist tve_slice)
[ -s "$slice_netlist" ] || fail "no slice netlist"
if [ $level = tve_top ]; then
    [ -n "$top_netlist" ] || top_netlist=$(latest_netlist tve_top)
    [ -s "$top_netlist" ] || fail "no top netlist"
fi
[ -x "$simulator" ] || fail "no simulator script at $simulator"
[ -n "$work" ] || work=$build/checks/scan_$level
mkdir -p "$work"
echo "INFO slice netlist $slice_netlist"
[ $level = tve_slice ] || echo "INFO top netlist $top_netlist"

"$root/scripts/kit_cells.sh" "$work/cells" || fail "cell models"

# Chains traced in the netlist
# A trace fault does not stop the run, so the shift shows it too.
trace_args=(--level $level --slice "$slice_netlist" --out "$work/chains.args")
[ $level = tve_slice ] || trace_args+=(--top "$top_netlist")
python3 "$root/scripts/scan_chains.py" "${trace_args[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$work/chains.args" ] || fail "no chain lengths"

# Shift
{
    cat "$work/cells/cells.f"
    for memory in "$root"/rtl/macros/*.v; do
        echo "-v $memory"
    done
    echo "$slice_netlist"
    [ $level = tve_slice ] || echo "$top_netlist"
    echo "$root/tb/scan/tve_scan_chain_check.sv"
    echo "$root/tb/scan/$bench.sv"
} > "$work/files.f"
"$simulator" $bench "$work/files.f" -f "$work/chains.args" > "$work/shift.log" 2>&1
sim_status=$?
grep -E '^SCAN ' "$work/shift.log"

# Verdict
verdict=0
if [ $trace_status -ne 0 ]; then
    echo "INFO chain trace failed"
    verdict=1
fi
if [ $sim_status -ne 0 ]; then
    grep -iE 'error' "$work/shift.log" | head -5
    echo "INFO simulator exited with $sim_status"
    verdict=1
fi
grep -qx 'SCAN PASS' "$work/shift.log" || verdict=1
[ $verdict -eq 0 ] || fail "$level, see $work"
echo "SCAN PASS $level"
