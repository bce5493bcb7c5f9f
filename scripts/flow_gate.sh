#!/usr/bin/env bash
# ============================================================================
# flow_gate.sh  Routed level against the pending list
# ============================================================================
set -u

usage() {
    echo "usage: $0 tve_slice|tve_top [--def FILE] [--pending FILE] [--work DIR]" >&2
    exit 2
}

fail() {
    echo "FLOW GATE FAIL ($*)"
    exit 1
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
    tve_slice|tve_top) ;;
    *) usage ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
dir=$build/$level
def=$dir/6_final.def
pending=$root/signoff/pending
pending_given=0
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --def)     [ $# -ge 2 ] || usage; def=$2; shift 2 ;;
        --pending) [ $# -ge 2 ] || usage; pending=$2; pending_given=1; shift 2 ;;
        --work)    [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        *)         usage ;;
    esac
done
[ -n "$work" ] || work=$build/gate/$level
mkdir -p "$work" || fail "cannot make $work"
threads=${GATE_THREADS:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
sdc=$root/constraints/$level.sdc
spef=$dir/6_final.spef
inputs=("$def" "$sdc" "$dir/5_3_eco.odb" "$dir/6_final.odb" "$dir/6_final.v" "$spef" "$dir/6_final.sdc" "$dir/reports/6_final.txt")
block_lefs=""
block_libs=""
if [ $level = tve_top ]; then
    views=$build/tve_slice/views
    block_lefs=$views/tve_slice.lef
    block_libs=$views/tve_slice_CORNER.lib
    inputs+=("$views/tve_slice.lef" "$views/tve_slice_SS.lib" "$views/tve_slice_FF.lib")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty $file"
done

# The marker reports are empty when the router found nothing.
for report in 6_final_markers.rpt 5_2_route_drc.rpt; do
    [ -f "$dir/reports/$report" ] && [ -r "$dir/reports/$report" ] || fail "no readable $dir/reports/$report"
done
# A marker report older than the final stage's stamp belongs to an earlier
# run. The stamp is rewritten only when the content of the stage's inputs
# changes, and the stage then runs again, so an input rewritten with the
# same content leaves the report standing.
[ -f "$dir/stamps/final" ] || fail "no $dir/stamps/final"
[ "$dir/reports/6_final_markers.rpt" -ot "$dir/stamps/final" ] && fail "$dir/reports/6_final_markers.rpt is older than the final stage's stamp"
for key in wns_ps tns_ps hold_wns_ps; do
    grep -qE "^$key +-?[0-9.]+$" "$dir/reports/6_final.txt" || fail "no $key line in $dir/reports/6_final.txt"
done
command -v openroad >/dev/null || fail "openroad not found"

if [ -f "$pending" ]; then
    [ -r "$pending" ] || fail "cannot read $pending"
elif [ $pending_given -eq 1 ]; then
    fail "no pending list at $pending"
fi

echo "INFO level $level, layout $def"
echo "INFO flow figures: $(grep -E '^(wns_ps|tns_ps|hold_wns_ps) ' "$dir/reports/6_final.txt" | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session for the layout and one per corner and mode, as sign-off times
# them; two run side by side and share the threads.
jobs=2
session_threads=$(( threads / jobs > 0 ? threads / jobs : 1 ))
run_session() {
    local name=$1 task=$2 corner=$3 mode=$4 start=$(date +%s)
    GATE_TASK=$task GATE_CORNER=$corner SIGNOFF_MODE=$mode \
    GATE_DEF=$def GATE_SPEF=$spef GATE_SDC=$sdc GATE_WORK=$work \
    GATE_BLOCK_LEFS=$block_lefs GATE_BLOCK_LIBS=$block_libs \
        openroad -exit -no_init -no_splash -threads $session_threads "$root/scripts/flow_gate.tcl" \
        >"$work/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" >"$work/$name.status"
}

sessions="layout SS_func SS_shift FF_func FF_shift"
for name in $sessions; do
    rm -f "$work/$name.status" "$work/$name.log"
    if [ $name = layout ]; then
        run_session layout layout SS func &
    else
        run_session $name timing ${name%_*} ${name#*_} &
    fi
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
        sleep 2
    done
done
wait

verdict=0
for name in $sessions; do
    log=$work/$name.log
    status=1
    seconds=0
    [ -f "$work/$name.status" ] && read -r status seconds <"$work/$name.status"
    if [ "$status" -ne 0 ] || ! grep -q '^GATE_DONE ' "$log"; then
        grep -E '^\[ERROR|^Error' "$log" | head -3
        echo "INFO session $name crashed or stopped early (exit $status, see $log)"
        verdict=1
    else
        echo "INFO session $name took $seconds s"
    fi
done

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# value NAME ITEM: the item's figure in one session's log
value() {
    awk -v item="$2" '$1 == "GATE" && $2 == item { print $3 }' "$work/$1.log" | tail -1
}

# Warnings while the SDC is read are commands that matched nothing or
# could not be applied.
# STA-1521 reports a constraint that overrides a propagated constant, as the
# shift section does on every clock gate's SE, and is not an unmatched name.
sdc_warnings() {
    awk '/^GATE_SDC_BEGIN/ { inside = 1; next }
         /^GATE_SDC_END/   { inside = 0; done = 1 }
         inside && /STA-1521/ { next }
         inside && /(^\[WARNING|^Warning)/ { count++; print "GATE_ITEM " $0 > "/dev/stderr" }
         END { if (done) print count + 0 }' "$work/$1.log"
}

# larger A B: the larger count, or nothing if either is missing
larger() {
    if [ -z "$1" ] || [ -z "$2" ]; then
        echo ""
    else
        echo $(( $1 > $2 ? $1 : $2 ))
    fi
}

declare -A figure
for item in illegal_macros illegal_cells unconnected_supplies unrouted_nets; do
    figure[$item]=$(value layout $item)
done

# Markers of the router's own checker, as the final stage wrote them
figure[router_drc]=$(grep -c '^violation type:' "$dir/reports/6_final_markers.rpt")
echo "INFO router markers: ${figure[router_drc]} in the final stage's report," \
     "$(grep -c '^violation type:' "$dir/reports/5_2_route_drc.rpt") after detailed routing"
recheck=$(awk '$1 == "GATE_INFO" && $2 == "router_drc_recheck" { print $3 }' "$work/layout.log")
[ -z "$recheck" ] || echo "INFO open router's checker on $def: $recheck markers (not judged)"

for mode in func shift; do
    figure[unconstrained_$mode]=$(larger "$(value SS_$mode unconstrained_$mode)" "$(value FF_$mode unconstrained_$mode)")
    figure[sdc_unmatched_$mode]=$(larger "$(sdc_warnings SS_$mode 2>"$work/sdc_SS_$mode.txt")" \
                                         "$(sdc_warnings FF_$mode 2>"$work/sdc_FF_$mode.txt")")
    figure[setup_ss_$mode]=$(value SS_$mode setup_ss_$mode)
    figure[hold_ff_$mode]=$(value FF_$mode hold_ff_$mode)
done

for name in SS_func FF_func; do
    echo "INFO $name: $(grep -m1 'unannotated drivers' "$work/$name.log" | sed 's/^Found //; s/\.$//') without parasitics"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A count above zero or a negative slack passes only while the pending list
# holds a row for it.
reason_of() {
    [ -f "$pending" ] || return 1
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1; exit } END { exit !found }' "$pending"
}

items="unconstrained_func unconstrained_shift sdc_unmatched_func sdc_unmatched_shift
       illegal_macros illegal_cells unconnected_supplies unrouted_nets router_drc
       setup_ss_func setup_ss_shift hold_ff_func hold_ff_shift"
for item in $items; do
    number=${figure[$item]}
    key=flow_${level}_$item
    if [ -z "$number" ] || ! [[ $number =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        state="FAIL no result"
        verdict=1
    elif [[ $item == setup_* || $item == hold_* ]] && awk -v s="$number" 'BEGIN { exit !(s >= 0) }'; then
        state=ok
    elif [[ $item != setup_* && $item != hold_* ]] && [ "$number" -eq 0 ]; then
        state=ok
    elif reason=$(reason_of "$key"); then
        state="pending ($reason)"
    else
        state="FAIL not in pending"
        verdict=1
    fi
    printf "%-10s %-22s %10s  %s\n" "$level" "$item" "${number:-none}" "$state"
    if [ "$state" = ok ] && reason_of "$key" >/dev/null; then
        echo "INFO $key is listed as pending but passes"
    fi
done

rm -f "$work/details.txt"
for detail in $sessions; do
    grep '^GATE_ITEM ' "$work/$detail.log" | grep -v 'unconstrained_[a-z]* *$' | head -40 >>"$work/details.txt"
done
cat "$work"/sdc_*.txt >>"$work/details.txt" 2>/dev/null
echo "INFO details in $work/details.txt"

if [ $verdict -ne 0 ]; then
    echo "FLOW GATE FAIL"
    exit 1
fi
echo "FLOW GATE PASS"
exit 0
