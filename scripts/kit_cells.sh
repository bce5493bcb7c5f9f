#!/usr/bin/env bash
# ============================================================================
# kit_cells.sh  Kit cell models for every threshold flavour
# ============================================================================
# usage: kit_cells.sh OUT_DIR
set -eu

out=${1:?usage: kit_cells.sh OUT_DIR}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=$platform/verilog/stdcell
[ -d "$models" ] || { echo "kit_cells: no cell models in $models" >&2; exit 1; }
mkdir -p "$out"

# The kit ships RVT models only. LVT and SLVT copies get their own module
# names. The primitives go into a file of their own, read first and once,
# because a second definition is an error and a primitive must be known
# before its unnamed instances are parsed.
awk '/^primitive/ { keep = !seen[$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
    "$models"/asap7sc7p5t_*.v > "$out/primitives.v"
echo "$out/primitives.v" > "$out/cells.f"
for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    group=$(basename "$file" .v)
    for vt in R L SL; do
        awk -v vt="$vt" '
            /^primitive/    { skip = 1 }
            !skip           { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print }
            /^endprimitive/ { skip = 0 }
        ' "$file" > "$out/${group}_$vt.v"
        echo "-v $out/${group}_$vt.v" >> "$out/cells.f"
    done
done
