#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing across the hierarchy, by corner and mode
# ============================================================================
# usage: flat_timing.sh [--corner SS|FF]... [--mode func|shift]... [--work DIR]
#        [--slice NETLIST SPEF] [--top NETLIST SPEF]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}
jobs=${FLAT_JOBS:-2}

usage() {
    echo "usage: $0 [--corner SS|FF]... [--mode func|shift]... [--work DIR] [--slice V SPEF] [--top V SPEF]" >&2
    exit 2
}

fail() {
    echo "FLAT FAIL ($*)"
    exit 1
}

corners=()
modes=()
work=""
slice_given=()
top_given=()
while [ $# -gt 0 ]; do
    case $1 in
        --corner) [ $# -ge 2 ] || usage; corners+=("$2"); shift 2 ;;
        --mode)   [ $# -ge 2 ] || usage; modes+=("$2"); shift 2 ;;
        --work)   [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        --slice)  [ $# -ge 3 ] || usage; slice_given=("$2" "$3"); shift 3 ;;
        --top)    [ $# -ge 3 ] || usage; top_given=("$2" "$3"); shift 3 ;;
        *)        usage ;;
    esac
done
[ ${#corners[@]} -gt 0 ] || corners=(SS FF)
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ -n "$work" ] || work=$build/checks/flat
mkdir -p "$work"
command -v openroad >/dev/null || fail "openroad not found"
command -v sta >/dev/null || fail "sta not found"

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level
# ----------------------------------------------------------------------------
# A routed level gives its own netlist and extracted SPEF. A level that is
# only placed or clocked gets both written from its last DEF, with wires
# estimated from placement.
level_views() {
    local level=$1 dir=$build/$1 out=$work/$1
    if [ -s "$dir/6_final.v" ] && [ -s "$dir/6_final.spef" ]; then
        echo "$dir/6_final.v $dir/6_final.spef final"
        return
    fi
    local def stage
    for stage in 4_cts 3_place; do
        def=$dir/$stage.def
        [ -s "$def" ] && break
    done
    [ -s "$def" ] || return 1
    mkdir -p "$out"
    local block_lef="" block_lib=""
    if [ $level = tve_top ]; then
        block_lef=$build/tve_slice/views/tve_slice.lef
        block_lib=$build/tve_slice/views/tve_slice_SS.lib
    fi
    ESTIMATE_DEF=$def ESTIMATE_OUT=$out ESTIMATE_BLOCK_LEF=$block_lef ESTIMATE_BLOCK_LIB=$block_lib \
        openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/estimate_parasitics.tcl" \
        > "$out/estimate.log" 2>&1 || { tail -5 "$out/estimate.log" >&2; return 1; }
    echo "$out/netlist.v $out/estimated.spef $stage"
}

if [ ${#slice_given[@]} -eq 2 ]; then
    slice_views=("${slice_given[@]}" given)
else
    read -r -a slice_views <<< "$(level_views tve_slice)" || fail "no slice layout"
fi
if [ ${#top_given[@]} -eq 2 ]; then
    top_views=("${top_given[@]}" given)
else
    read -r -a top_views <<< "$(level_views tve_top)" || fail "no top layout"
fi
for file in "${slice_views[@]:0:2}" "${top_views[@]:0:2}"; do
    [ -s "$file" ] || fail "missing $file"
done
echo "INFO slice ${slice_views[2]}: ${slice_views[0]} ${slice_views[1]}"
echo "INFO top ${top_views[2]}: ${top_views[0]} ${top_views[1]}"

# Clocks are propagated once the top has its tree.
propagated=1
[ "${top_views[2]}" != 3_place ] || propagated=0

# ----------------------------------------------------------------------------
# Timing by corner and mode
# ----------------------------------------------------------------------------
# Runs go side by side, the threads shared among them.
run_threads=$(( threads / jobs > 0 ? threads / jobs : 1 ))
run_one() {
    local corner=$1 mode=$2 start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_SLICE_NETLIST=${slice_views[0]} FLAT_SLICE_SPEF=${slice_views[1]} \
    FLAT_TOP_NETLIST=${top_views[0]} FLAT_TOP_SPEF=${top_views[1]} \
    FLAT_SDC=$root/constraints/tve_top.sdc FLAT_PROPAGATED=$propagated \
        sta -no_init -no_splash -threads $run_threads -exit "$root/scripts/flat_timing.tcl" \
        > "$work/${corner}_$mode.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$work/${corner}_$mode.status"
}
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        rm -f "$work/${corner}_$mode.status"
        run_one $corner $mode &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            sleep 2
        done
    done
done
wait

verdict=0
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        log=$work/${corner}_$mode.log
        read -r status seconds < "$work/${corner}_$mode.status" || status=1
        result=$(grep -E "^FLAT $corner $mode " "$log")
        if [ "$status" -ne 0 ] || [ -z "$result" ]; then
            grep -E '^Error|^\[ERROR' "$log" | head -3
            echo "FLAT FAIL $corner $mode (no result, see $log)"
            verdict=1
            continue
        fi
        echo "$result ($seconds s)"
        registers=$(grep -E "^FLAT_REGISTERS $corner $mode " "$log")
        echo "$registers"
        read -r _ _ _ _ total _ clocked <<< "$registers"
        if [ -z "$registers" ] || [ "$total" -eq 0 ] || [ "$clocked" -ne "$total" ]; then
            echo "FLAT FAIL $corner $mode (registers without a clock, see $log)"
            verdict=1
        fi
        read -r _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns <<< "$result"
        if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
            verdict=1
        fi
    done
done
[ $verdict -eq 0 ] || fail "negative slack, registers without a clock or a run without result, see $work"
echo "FLAT PASS"
