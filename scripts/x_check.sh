#!/usr/bin/env bash
# ============================================================================
# x_check.sh  Four-state reset check of a level's control outputs
# ============================================================================
# usage: x_check.sh LEVEL [--netlist] [--rtl DIR] [--define NAME] [--work DIR]
# The simulator command comes from $SIMULATOR (tools/simulate.sh by default).
# Each run holds the core and ring reset pins for the lengths in $X_RESETS.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
simulator=${SIMULATOR:-$root/tools/simulate.sh}

usage() {
    echo "usage: $0 tve_slice|tve_top [--netlist] [--rtl DIR] [--define NAME] [--work DIR]" >&2
    exit 2
}

fail() {
    echo "X FAIL ($*)"
    exit 1
}

latest_netlist() {
    ls -t "$build/$1"/6_final.v "$build/$1"/3_place.v 2>/dev/null | head -1
}

[ $# -ge 1 ] || usage
level=$1
shift
netlist=0
rtl=$root/rtl
defines=()
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=1; shift ;;
        --rtl)     [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
        --define)  [ $# -ge 2 ] || usage; defines+=("+define+$2"); shift 2 ;;
        --work)    [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        *)         usage ;;
    esac
done
case $level in
    tve_slice) bench=tve_x_slice_tb ;;
    tve_top)   bench=tve_x_top_tb ;;
    *)         usage ;;
esac
view=rtl
[ $netlist -eq 0 ] || view=netlist
[ -n "$work" ] || work=$build/checks/x_${level}_$view
[ -x "$simulator" ] || fail "no simulator script at $simulator"
mkdir -p "$work"

"$root/scripts/kit_cells.sh" "$work/cells" || fail "cell models"

# Sources
{
    cat "$work/cells/cells.f"
    for memory in "$rtl"/macros/*.v; do
        echo "-v $memory"
    done
    if [ $netlist -eq 1 ]; then
        slice_netlist=$(latest_netlist tve_slice)
        [ -s "$slice_netlist" ] || fail "no slice netlist"
        echo "$slice_netlist"
        if [ $level = tve_top ]; then
            top_netlist=$(latest_netlist tve_top)
            [ -s "$top_netlist" ] || fail "no top netlist"
            echo "$top_netlist"
        fi
    else
        directories="common mem slice"
        [ $level = tve_slice ] || directories="$directories top"
        for directory in $directories; do
            ls "$rtl/$directory"/*.v || fail "no RTL in $rtl/$directory"
        done
    fi
    echo "$root/tb/tve_tb_pkg.sv"
    echo "$root/tb/xcheck/$bench.sv"
} > "$work/files.f"
grep -E '_final|_place' "$work/files.f" | sed 's/^/INFO netlist /'

# Simulation at the shortest and at odd reset lengths (core:ring cycles)
resets=${X_RESETS:-64:16 127:25 97:19}
runs=0
failed=0
for pair in $resets; do
    runs=$((runs + 1))
    core=${pair%:*}
    ring=${pair#*:}
    log=$work/x_${core}_$ring.log
    echo "INFO reset core $core ring $ring"
    "$simulator" $bench "$work/files.f" "${defines[@]}" +core_reset=$core +ring_reset=$ring > "$log" 2>&1
    status=$?
    grep -E '^(X |X at)' "$log"
    if [ $status -ne 0 ]; then
        grep -iE 'error' "$log" | head -5
        echo "X FAIL ($level $view, reset $core:$ring, simulator exited with $status, see $log)"
        failed=1
    elif ! grep -qx "X PASS $level" "$log"; then
        echo "X FAIL ($level $view, reset $core:$ring, see $log)"
        failed=1
    fi
done

# Verdict
[ $runs -gt 0 ] || fail "$level $view, no reset lengths in X_RESETS"
[ $failed -eq 0 ] || exit 1
echo "X PASS $level $view"
