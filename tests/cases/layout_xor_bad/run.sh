#!/usr/bin/env bash
# ============================================================================
# run.sh  Layout XOR against good and broken copies of a layout
# ============================================================================
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 tve_slice|tve_top WORK_DIR [--no-flat]" >&2
    exit 2
fi
level=$1
work=$2
flat=yes
[ "${3:-}" = --no-flat ] && flat=no

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}
python=${PYTHON_EXE:-python3}
threads=${XOR_THREADS:-4}
xor=("$python" "$root/scripts/layout_xor.py")
good=$build/$level/6_final.gds
mkdir -p "$work"

if [ ! -s "$good" ]; then
    echo "FAIL no layout $good"
    exit 1
fi

# Copies
"$python" "$here/make_bad.py" "$good" "$work/upper.gds" "$level" --add 30/0 >"$work/upper.make.log" 2>&1 \
    && "$python" "$here/make_bad.py" "$good" "$work/moved.gds" "$level" --move >"$work/moved.make.log" 2>&1
if [ $? -ne 0 ]; then
    echo "FAIL no broken copies made (see $work/*.make.log)"
    exit 1
fi
cat "$work/upper.make.log" "$work/moved.make.log"

passed=0
failed=0

# $1 case name, $2 expected exit status, $3 pattern the log must hold, rest the arguments
check() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    local log=$work/$name.log
    local begin=$SECONDS
    "${xor[@]}" "$@" --threads "$threads" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^XOR (PASS|FAIL)" "$log" | tail -1)
    if [ $status -eq "$expect" ] && grep -qE -- "$pattern" "$log"; then
        echo "ok   $name: exit $status, ${verdict:-no verdict}, $((SECONDS - begin)) s"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status (expected $expect), ${verdict:-no verdict} (see $log)"
        failed=$((failed + 1))
    fi
}

# Good and upper-layer copies pass, the moved cell fails
check self 0 "^XOR PASS" "$good" "$good" "$level" "$work/self"
check upper 0 "not compared .* 30/0 .*" "$good" "$work/upper.gds" "$level" "$work/upper"
check moved 1 "^ *2/0 .* FAIL$" "$good" "$work/moved.gds" "$level" "$work/moved"

# The flat XOR over the whole layout must give the same table
if [ $flat = yes ]; then
    check upper_flat 0 "^XOR PASS" "$good" "$work/upper.gds" "$level" "$work/upper_flat" --flat
    check moved_flat 1 "^XOR FAIL" "$good" "$work/moved.gds" "$level" "$work/moved_flat" --flat
    if cmp -s <(grep -E "^ *[0-9]+/[0-9]+ " "$work/moved/xor_report.txt") \
              <(grep -E "^ *[0-9]+/[0-9]+ " "$work/moved_flat/xor_report.txt"); then
        echo "ok   moved_agree: matched and flat XOR give the same counts on every layer"
        passed=$((passed + 1))
    else
        echo "FAIL moved_agree: matched and flat XOR differ ($work/moved*/xor_report.txt)"
        failed=$((failed + 1))
    fi
fi

# Inputs the check cannot run on
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/KLayout
printf '<technology>\n' >"$work/cut.lyt"
grep -v "<connection>M1,V1,M2</connection>" "$kit/asap7.lyt" >"$work/no_v1.lyt"
grep -v "<layer-map>" "$kit/asap7.lyt" >"$work/no_map.lyt"
printf '<layer-properties>\n <properties><source>21/0@1</source><name>V1</name></properties>\n </layer-properties>\n' \
    >"$work/upper_only.lyp"
check missing_file 2 "no layout" "$good" "$work/absent.gds" "$level" "$work/missing_file"
check missing_cell 2 "has no cell" "$good" "$good" no_such_cell "$work/missing_cell"
check bad_map 2 "cannot read" "$good" "$good" "$level" "$work/bad_map" --lyt "$work/cut.lyt"
check no_v1 2 "no connection through V1" "$good" "$good" "$level" "$work/no_v1" --lyt "$work/no_v1.lyt"
check empty_list 2 "layer list below V1 is empty" "$good" "$good" "$level" "$work/empty_list" \
    --lyt "$work/no_map.lyt" --lyp "$work/upper_only.lyp"

# The copies are as large as the level's GDS
rm -f "$work/upper.gds" "$work/moved.gds"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
