#!/usr/bin/env bash
# ============================================================================
# run.sh  DEF comparison against A1 copies with one fault each
# ============================================================================
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 A0_DIR A1_DIR   (a routed level before and after the ECO)" >&2
    exit 2
fi
a0=$1
a1=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$a1/compare_bad
python=python3

$python "$here/make_bad.py" "$a1/6_final.def" "$a1/6_1_patch_nets.txt" "$work" \
    || { echo "FAIL no faulty copies made"; exit 1; }

status=0
# expect WHAT ARGS...: the comparison must fail.
expect_fail() {
    local what=$1
    shift
    $python "$root/scripts/a1_compare.py" --a0-def "$a0/6_final.def" --nets "$a1/6_1_patch_nets.txt" "$@" \
        > "$work/$what.txt" 2>&1
    if [ $? -eq 1 ]; then
        echo "ok    $what: $(grep -m1 'A1 COMPARE FAIL' "$work/$what.txt")"
    else
        echo "FAIL  $what was not caught (see $work/$what.txt)"
        status=1
    fi
}

expect_fail moved_cell --a1-def "$work/moved_cell.def"
expect_fail rewired_net --a1-def "$work/rewired_net.def"
expect_fail unrouted_net --a1-def "$work/unrouted_net.def"
exit $status
