#!/usr/bin/env bash
# ============================================================================
# run.sh  Floorplan check against broken copies of a good DEF
# ============================================================================
set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 LEVEL GOOD_DEF SETTINGS WORK_DIR [--lef FILE]..." >&2
    exit 2
fi
level=$1
good_def=$2
settings=$3
work=$4
shift 4
lef_args=("$@")
block_lefs=()
while [ $# -gt 0 ]; do
    [ "$1" = --lef ] && [ $# -ge 2 ] || { echo "run.sh: bad option $1" >&2; exit 2; }
    block_lefs+=("$2")
    shift 2
done

here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check_floorplan.sh
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
mkdir -p "$work"

# Good input
# Each case must turn one check that passes here into a failure.
"$check" "$level" "$good_def" "$settings" "${lef_args[@]}" --unstitched-ok >"$work/good.txt"
passing=$(awk '$1 == "PASS" {print $2}' "$work/good.txt")

cases="macro_flip:macro_orientation_wrong macro_loose:macro_not_fixed pin_side:pin_sides_wrong
       chain_break:scan_chains routing_layer:max_routing_layer"
[ "$level" = tve_top ] && cases="$cases keepout_cell:keepout_instances keepout_row:keepout_placeable_um2"

passed=0
failed=0
for entry in $cases; do
    kind=${entry%%:*}
    target=${entry#*:}
    if ! grep -qx "$target" <<<"$passing"; then
        echo "FAIL $kind: $target does not pass on the good input"
        failed=$((failed + 1))
        continue
    fi

    bad_def=$good_def
    bad_settings=$settings
    if [ "$kind" = routing_layer ]; then
        bad_settings=$work/routing_layer.settings
        sed -E 's/^([ \t]*set[ \t]+top_routing_layer[ \t]+)M[0-9]+/\1M9/' "$settings" >"$bad_settings"
    else
        bad_def=$work/$kind.def
        BAD_KIND=$kind BAD_LEVEL=$level BAD_GOOD_DEF=$good_def BAD_DEF=$bad_def \
        BAD_LEFS="$(ls "$platform"/lef/asap7_tech_1x_201209.lef "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
                       "$platform"/lef/fakeram7_256x32.lef "$platform"/lef/fakeregfile_{128x64,32x46}.lef) ${block_lefs[*]}" \
            openroad -exit -no_init -no_splash "$here/make_bad.tcl" >"$work/$kind.make.log" 2>&1
        if [ $? -ne 0 ] || [ ! -s "$bad_def" ]; then
            echo "FAIL $kind: no broken DEF made (see $work/$kind.make.log)"
            failed=$((failed + 1))
            continue
        fi
    fi

    "$check" "$level" "$bad_def" "$bad_settings" "${lef_args[@]}" --unstitched-ok >"$work/$kind.txt"
    status=$?
    line=$(grep -E "^(PASS|FAIL) $target " "$work/$kind.txt")
    if [ $status -ne 0 ] && [[ $line == FAIL* ]]; then
        echo "ok   $kind: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $kind: exit $status, ${line:-no line for $target}"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
