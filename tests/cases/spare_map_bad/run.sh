#!/usr/bin/env bash
# ============================================================================
# run.sh  Spare-cell map against faulty layouts and ECO logs
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d /tmp/spare_map_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

# map A0_DEF A1_DEF LOG [OPTIONS...]: the generator on the small level here
map() {
    local a0=$1 a1=$2 log=$3
    shift 3
    python3 "$root/scripts/spare_map.py" --level spare_case --a0-def "$a0" --a1-def "$a1" \
        --eco-log "$log" --change zero_write --lef "$here/cells.lef" --commit case "$@"
}

# expect CODE WHAT COMMAND...: the command must exit with CODE.
expect() {
    local code=$1 what=$2
    shift 2
    "$@" > "$work/out.txt" 2>&1
    local got=$?
    if [ $got -eq $code ]; then
        echo "ok    $what (exit $got): $(tail -1 "$work/out.txt")"
    else
        echo "FAIL  $what: exit $got, expected $code"
        cat "$work/out.txt"
        status=1
    fi
}

# Faulty copies
sed 's/u_spare/u_extra/g' "$here/a0.def" > "$work/no_group.def"
sed 's/u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1162 1080 )/u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1162 1350 )/' \
    "$here/a1.def" > "$work/moved.def"
sed 's/u_spare\[0\].u_group.u_nand_0 /u_logic_0 /' "$here/eco.log" > "$work/not_spare.log"
sed 's/u_nand_0 /u_inv_0  /' "$here/eco.log" > "$work/unwired.log"
grep -v '^patch' "$here/eco.log" > "$work/unfinished.log"

# A good map, then its check against itself, a new commit and a wrong row
expect 0 "good layouts and log" map "$here/a0.def" "$here/a1.def" "$here/eco.log" --out "$work/map.csv"
if ! grep -qx 'u_spare\[0\].u_group,1.270,1.215,u_spare\[0\].u_group.u_nand_0,NAND2xp5_ASAP7_75t_L,1.270,1.215,zero_write,gate0' \
        "$work/map.csv"; then
    echo "FAIL  the good map lacks the used NAND2's row"
    cat "$work/map.csv"
    status=1
fi
if [ "$(grep -c u_tie_high "$work/map.csv")" -ne 0 ] || [ "$(grep -c ',,$' "$work/map.csv")" -ne 1 ]; then
    echo "FAIL  the good map should hold the free INVx1 and no tie cell"
    status=1
fi
expect 0 "check against the same map" map "$here/a0.def" "$here/a1.def" "$here/eco.log" --out "$work/map.csv" --check
sed -i '1s/commit case/commit other/' "$work/map.csv"
expect 0 "check against a map of another commit" map "$here/a0.def" "$here/a1.def" "$here/eco.log" --out "$work/map.csv" --check
sed -i 's/zero_write,gate0/,/' "$work/map.csv"
expect 1 "check against a map without the A1 use" map "$here/a0.def" "$here/a1.def" "$here/eco.log" --out "$work/map.csv" --check
expect 1 "check against no map" map "$here/a0.def" "$here/a1.def" "$here/eco.log" --out "$work/none.csv" --check

# Faulty inputs
expect 1 "A0 DEF with no spare group" map "$work/no_group.def" "$here/a1.def" "$here/eco.log" --out "$work/bad.csv"
expect 1 "ECO log naming a cell that is no spare" map "$here/a0.def" "$here/a1.def" "$work/not_spare.log" --out "$work/bad.csv"
expect 1 "ECO log naming a spare that A1 does not rewire" map "$here/a0.def" "$here/a1.def" "$work/unwired.log" --out "$work/bad.csv"
expect 1 "ECO log of a patch that did not finish" map "$here/a0.def" "$here/a1.def" "$work/unfinished.log" --out "$work/bad.csv"
expect 1 "A1 DEF with a spare moved" map "$here/a0.def" "$work/moved.def" "$here/eco.log" --out "$work/bad.csv"
expect 1 "missing A1 DEF" map "$here/a0.def" "$work/none.def" "$here/eco.log" --out "$work/bad.csv"
if [ -e "$work/bad.csv" ]; then
    echo "FAIL  a failed run wrote a map"
    status=1
fi
exit $status
