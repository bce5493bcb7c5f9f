#!/usr/bin/env bash
# ============================================================================
# run.sh  Spare count against a change over its limit and a resized cell
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
count="python3 $root/scripts/spare_use.py"
status=0

# expect CODE WHAT COMMAND...: the command must exit with CODE.
expect() {
    local code=$1 what=$2
    shift 2
    "$@" > /tmp/spare_use_bad.$$ 2>&1
    local got=$?
    if [ $got -eq $code ]; then
        echo "ok    $what (exit $got): $(tail -1 /tmp/spare_use_bad.$$)"
    else
        echo "FAIL  $what: exit $got, expected $code"
        cat /tmp/spare_use_bad.$$
        status=1
    fi
    rm -f /tmp/spare_use_bad.$$
}

expect 0 "four spare gates, limit 30" $count "$here/a0.v" "$here/a1_four.v"
expect 1 "four spare gates, limit 3" $count "$here/a0.v" "$here/a1_four.v" --limit 3
expect 1 "a resized logic cell" $count "$here/a0.v" "$here/a1_resized.v"
expect 1 "no change at all" $count "$here/a0.v" "$here/a0.v"
exit $status
