#!/usr/bin/env bash
# ============================================================================
# run.sh  Flow gate against a routed DEF with one open net
# ============================================================================
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 tve_slice|tve_top WORK_DIR [PENDING]" >&2
    exit 2
fi
level=$1
work=$2

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source_pending=${3:-$root/signoff/pending}
build=${BUILD:-$root/build}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
good_def=$build/$level/6_final.def
mkdir -p "$work"

# Broken copy
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for memory in fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46; do
    lefs="$lefs $platform/lef/$memory.lef"
done
[ $level = tve_top ] && lefs="$lefs $build/tve_slice/views/tve_slice.lef"
BAD_GOOD_DEF=$good_def BAD_DEF=$work/open_net.def BAD_LEFS=$lefs \
    openroad -exit -no_init -no_splash "$here/make_bad.tcl" >"$work/make_bad.log" 2>&1
net=$(awk '$1 == "BAD_NET" { print $2 }' "$work/make_bad.log")
if [ -z "$net" ] || [ ! -s "$work/open_net.def" ]; then
    echo "FAIL no broken DEF made (see $work/make_bad.log)"
    exit 1
fi
echo "open net: $net"

# Pending list without a row for open nets
pending=$work/pending
: >"$pending"
[ -f "$source_pending" ] && grep -v "^flow_${level}_unrouted_nets[[:space:]]" "$source_pending" >"$pending"

# The gate must fail, and on the open net
"$root/scripts/flow_gate.sh" $level --def "$work/open_net.def" --pending "$pending" --work "$work/gate" \
    | tee "$work/gate.txt"
status=${PIPESTATUS[0]}
line=$(grep -E "^$level +unrouted_nets " "$work/gate.txt")
if [ $status -eq 1 ] && [[ $line =~ unrouted_nets\ +1\ +FAIL ]] && [ "$(tail -1 "$work/gate.txt")" = "FLOW GATE FAIL" ]; then
    echo "ok   open net: $line"
    exit 0
fi
echo "FAIL open net: exit $status, ${line:-no unrouted_nets line}"
exit 1
