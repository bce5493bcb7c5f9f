#!/usr/bin/env bash
# ============================================================================
# check_floorplan.sh  Floorplan and scan check of a placed level
# ============================================================================
set -u

usage() {
    echo "usage: $0 LEVEL DEF SETTINGS [--lef FILE]... [--unstitched-ok] [--log FILE]" >&2
    exit 2
}

[ $# -ge 3 ] || usage
level=$1
def=$2
settings=$3
shift 3

block_lefs=()
unstitched_ok=0
log=""
while [ $# -gt 0 ]; do
    case $1 in
        --lef)           [ $# -ge 2 ] || usage; block_lefs+=("$2"); shift 2 ;;
        --unstitched-ok) unstitched_ok=1; shift ;;
        --log)           [ $# -ge 2 ] || usage; log=$2; shift 2 ;;
        *)               usage ;;
    esac
done

fail() {
    echo "FLOORPLAN FAIL ($*)"
    exit 1
}

# Inputs
case $level in
    tve_slice|tve_top) ;;
    *) fail "unknown level $level" ;;
esac
[ -s "$def" ]      || fail "no DEF at $def"
[ -s "$settings" ] || fail "no settings file at $settings"
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
kit_lefs=(
    "$platform/lef/asap7_tech_1x_201209.lef"
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    "$platform/lef/fakeram7_256x32.lef"
    "$platform/lef/fakeregfile_128x64.lef"
    "$platform/lef/fakeregfile_32x46.lef"
)
for lef in "${kit_lefs[@]}" "${block_lefs[@]}"; do
    [ -s "$lef" ] || fail "no LEF at $lef"
done
command -v openroad >/dev/null || fail "openroad not found"

# Check
[ -n "$log" ] || log=$(mktemp)
script_dir=$(cd "$(dirname "$0")" && pwd)
FLOORPLAN_LEVEL=$level \
FLOORPLAN_DEF=$def \
FLOORPLAN_SETTINGS=$settings \
FLOORPLAN_LEFS="${kit_lefs[*]} ${block_lefs[*]}" \
FLOORPLAN_UNSTITCHED_OK=$unstitched_ok \
    openroad -exit -no_init -no_splash -threads 2 "$script_dir/check_floorplan.tcl" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SKIP|INFO) ' "$log"

# Verdict
# Every check of the level must have printed a line, so a check that
# stopped early or was skipped by an error fails here.
checks="placed_unplaced pin_sides_wrong macro_count macro_not_fixed macro_outside_core
        macro_orientation_wrong max_routing_layer spare_share_pct spare_reach_worst_um
        spare_flop_clocks slvt_share_pct non_scan_flops"
if [ "$level" = tve_slice ]; then
    checks="$checks utilisation_pct"
else
    checks="$checks outline_width_minus_2h_um keepout_instances keepout_pins
            keepout_placeable_um2 keepout_routing_blockage_open_layers
            slice_count slice_channel_um"
fi
if ! grep -q '^SKIP chains not stitched yet' "$log"; then
    checks="$checks scan_chains scan_flops_off_chain scan_chains_mixed_clock"
fi

verdict=0
if [ $status -ne 0 ]; then
    grep -E '^\[ERROR|^Error|error' "$log" | head -5
    echo "INFO openroad exited with $status"
    verdict=1
fi
for check in $checks; do
    if ! grep -qE "^(PASS|FAIL) $check " "$log"; then
        echo "INFO check $check printed no result"
        verdict=1
    fi
done
if grep -q '^SKIP ' "$log" && [ $unstitched_ok -ne 1 ]; then
    echo "INFO chains are not stitched and --unstitched-ok was not given"
    verdict=1
fi
grep -qxE 'FLOORPLAN (PASS|FAIL)' "$log" || verdict=1

# A failed check stands only while signoff/pending lists it, under the key
# floorplan_LEVEL_CHECK.
pending=${FLOORPLAN_PENDING:-$(dirname "$script_dir")/signoff/pending}
listed=0
while read -r _ check _; do
    if [ -f "$pending" ] && grep -qE "^floorplan_${level}_${check}[[:space:]]" "$pending"; then
        echo "PENDING $check is listed in signoff/pending"
        listed=1
    else
        verdict=1
    fi
done < <(grep '^FAIL ' "$log")

if [ $verdict -ne 0 ]; then
    echo "FLOORPLAN FAIL"
    exit 1
fi
if [ $listed -ne 0 ]; then
    echo "FLOORPLAN OPEN"
    exit 0
fi
echo "FLOORPLAN PASS"
exit 0
