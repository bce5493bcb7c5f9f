#!/usr/bin/env bash
# ============================================================================
# drop_reset.sh  RTL copy whose verdict valid can skip its reset
# ============================================================================
# usage: drop_reset.sh OUT_DIR
# With TVE_DROP_RESET defined, the copy leaves out_valid of the release unit
# out of reset, so verdict_valid stays unknown after reset.
set -eu

out=${1:?usage: drop_reset.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
file=$out/rtl/top/tve_release.v
line="            out_valid        <= 1'b0;"
grep -qxF "$line" "$file" || { echo "drop_reset: reset of out_valid not found" >&2; exit 1; }
awk -v line="$line" '
    $0 == line { print "`ifndef TVE_DROP_RESET"; print; print "`endif"; next }
    { print }
' "$file" > "$file.new"
mv "$file.new" "$file"
echo "drop_reset: $file"
