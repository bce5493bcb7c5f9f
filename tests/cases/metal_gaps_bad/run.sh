#!/usr/bin/env bash
# ============================================================================
# run.sh  scripts/metal_gaps.drc against gaps under and over 18 nm
# ============================================================================
# Cases with a gap under 18 nm between a wire's 18 nm end and a pad must be
# marked, and those at 18 nm and over must not. The flow's deck is run on the
# same cases and its M3.S.1 to M3.S.5 markers are counted, for the record.
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 WORK_DIR" >&2
    exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd) || { echo "FAIL no work folder $1"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
deck=$root/scripts/metal_gaps.drc
mkdir -p "$work"

"$python" "$here/make_cases.py" "$work" > "$work/cases.txt" || { echo "FAIL no cases made"; exit 1; }

count() {
    # markers of the categories given, from a report database
    "$python" - "$@" <<'PY'
import sys
import klayout.rdb as rdb
report = rdb.ReportDatabase("")
report.load(sys.argv[1])
total = 0
for category in report.each_category():
    if any(category.name().startswith(prefix) for prefix in sys.argv[2:]):
        total += category.num_items()
print(total)
PY
}

status=0
while read -r name gap _ expect; do
    klayout -b -r "$deck" -rd input="$work/$name.gds" -rd top_cell=gaps -rd report="$work/$name.lyrdb" \
        > "$work/$name.log" 2>&1 || { echo "FAIL $name: the deck did not run (see $work/$name.log)"; status=1; continue; }
    markers=$(count "$work/$name.lyrdb" M3.S.floor) || { echo "FAIL $name: report not read"; status=1; continue; }
    flow_markers=n/a
    if [ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" ]; then
        klayout -b -r "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" -rd in_gds="$work/$name.gds" \
            -rd report_file="$work/${name}_flow.lyrdb" > "$work/${name}_flow.log" 2>&1 \
            && flow_markers=$(count "$work/${name}_flow.lyrdb" M3.S.)
    fi
    if { [ "$expect" = marked ] && [ "$markers" -gt 0 ]; } || { [ "$expect" = clean ] && [ "$markers" -eq 0 ]; }; then
        echo "ok   $name ($gap nm): $markers markers, expected $expect; flow deck's M3.S markers: $flow_markers"
    else
        echo "FAIL $name ($gap nm): $markers markers, expected $expect"
        status=1
    fi
done < "$work/cases.txt"
exit $status
