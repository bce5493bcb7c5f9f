#!/usr/bin/env bash
# ============================================================================
# run.sh  Hand-off manifest against missing, empty and cut views
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d /tmp/handoff_manifest_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

# Views of one level, each the least that reads as its kind
good=$work/good
mkdir -p "$good"
printf '\000\006\000\002\000\003\000\004\004\000' > "$good/tve_slice.gds"
printf 'VERSION 5.8 ;\nMACRO tve_slice\nEND tve_slice\nEND LIBRARY\n' > "$good/tve_slice.lef"
printf 'library (tve_slice_SS) {\n  cell ("tve_slice") {\n  }\n}\n' > "$good/tve_slice_SS.lib"
printf 'module tve_slice (a);\ninput a;\nendmodule\n' > "$good/tve_slice.v"
printf '*SPEF "ieee 1481-1999"\n*DESIGN "tve_slice"\n*END\n' > "$good/tve_slice.spef"
printf 'create_clock -name core_clk -period 680 [get_ports core_clk]\n' > "$good/tve_slice_func.sdc"
views="tve_slice.gds tve_slice.lef tve_slice_SS.lib tve_slice.v tve_slice.spef tve_slice_func.sdc"

# case NAME: a copy of the good views to spoil
case_dir() {
    rm -rf "$work/$1"
    cp -r "$good" "$work/$1"
    echo "$work/$1"
}

# expect CODE WHAT DIR: the manifest over DIR's views must exit with CODE.
expect() {
    local code=$1 what=$2 dir=$3
    python3 "$root/scripts/handoff_manifest.py" --target case --out "$dir/MANIFEST.txt" \
        $(for view in $views; do echo "$dir/$view"; done) > "$work/out.txt" 2>&1
    local got=$?
    if [ $got -eq $code ] && { [ $code -ne 0 ] || [ -s "$dir/MANIFEST.txt" ]; } \
            && { [ $code -eq 0 ] || [ ! -e "$dir/MANIFEST.txt" ]; }; then
        echo "ok    $what (exit $got): $(tail -1 "$work/out.txt")"
    else
        echo "FAIL  $what: exit $got, expected $code"
        cat "$work/out.txt"
        status=1
    fi
}

expect 0 "every view good" "$good"
dir=$(case_dir missing); rm "$dir/tve_slice.spef"
expect 1 "missing parasitics" "$dir"
dir=$(case_dir empty); : > "$dir/tve_slice_SS.lib"
expect 1 "empty timing view" "$dir"
dir=$(case_dir cut_gds); head -c 8 "$good/tve_slice.gds" > "$dir/tve_slice.gds"
expect 1 "GDS cut before ENDLIB" "$dir"
dir=$(case_dir cut_netlist); head -2 "$good/tve_slice.v" > "$dir/tve_slice.v"
expect 1 "netlist cut before endmodule" "$dir"
dir=$(case_dir moded_sdc); printf 'set mode $::SIGNOFF_MODE\ncreate_clock -name core_clk -period 680 [get_ports core_clk]\n' > "$dir/tve_slice_func.sdc"
expect 1 "SDC that still reads the mode variable" "$dir"
dir=$(case_dir stale); python3 "$root/scripts/handoff_manifest.py" --target case \
    --out "$dir/MANIFEST.txt" $(for view in $views; do echo "$dir/$view"; done) > /dev/null; rm "$dir/tve_slice.lef"
expect 1 "a view gone since the last manifest" "$dir"
exit $status
