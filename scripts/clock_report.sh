#!/usr/bin/env bash
# ============================================================================
# clock_report.sh  Clock skew, insertion delay and slew by corner
# ============================================================================
# Each level's routed DEF is extracted as sign-off extracts it, unless
# --netlist and --spef name a netlist and its parasitics.
# usage: clock_report.sh [--level tve_slice|tve_top]... [--corner SS|TT|FF]...
#        [--mode func|shift]... [--work DIR] [--netlist V --spef SPEF]
#        [--slew-limit PS] [--spread-limit PS]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
jobs=${CLOCK_JOBS:-3}

usage() {
    echo "usage: $0 [--level L]... [--corner C]... [--mode M]... [--work DIR]" \
        "[--netlist V --spef SPEF] [--slew-limit PS] [--spread-limit PS]" >&2
    exit 2
}

fail() {
    echo "CLOCKS FAIL ($*)"
    exit 1
}

levels=()
corners=()
modes=()
work=""
netlist=""
spef=""
while [ $# -gt 0 ]; do
    case $1 in
        --level)        [ $# -ge 2 ] || usage; levels+=("$2"); shift 2 ;;
        --corner)       [ $# -ge 2 ] || usage; corners+=("$2"); shift 2 ;;
        --mode)         [ $# -ge 2 ] || usage; modes+=("$2"); shift 2 ;;
        --work)         [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        --netlist)      [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --spef)         [ $# -ge 2 ] || usage; spef=$2; shift 2 ;;
        --slew-limit)   [ $# -ge 2 ] || usage; export CLOCK_SLEW_LIMIT=$2; shift 2 ;;
        --spread-limit) [ $# -ge 2 ] || usage; export CLOCK_SPREAD_LIMIT=$2; shift 2 ;;
        *)              usage ;;
    esac
done
[ ${#levels[@]} -gt 0 ] || levels=(tve_slice tve_top)
[ ${#corners[@]} -gt 0 ] || corners=(SS TT FF)
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ -n "$work" ] || work=$build/checks/clocks
if [ -n "$netlist$spef" ]; then
    [ -n "$netlist" ] && [ -n "$spef" ] && [ ${#levels[@]} -eq 1 ] \
        || fail "--netlist and --spef go together, with one --level"
fi
mkdir -p "$work"
command -v sta >/dev/null || fail "sta not found"

# ----------------------------------------------------------------------------
# Parasitics, once a level
# ----------------------------------------------------------------------------
# Unless --spef names them, the routed DEF is extracted as sign-off extracts
# it (flow/stage/rcx.tcl), since the router's own SPEF reads the long clock
# nets' slews several ps low. ASAP7 has one set of parasitics for every corner.
kit_lefs="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    kit_lefs="$kit_lefs $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for memory in fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46; do
    kit_lefs="$kit_lefs $PLATFORM_DIR/lef/$memory.lef"
done

extract_level() {
    local level=$1
    local out=$work/${level}_rcx.spef
    local lefs=$kit_lefs
    [ $level = tve_top ] && lefs="$lefs $build/tve_slice/views/tve_slice.lef"
    rm -f "$out"
    for file in $build/$level/6_final.def $lefs; do
        if [ ! -s "$file" ]; then
            echo "missing $file" > "$work/${level}_rcx.log"
            return
        fi
    done
    LEFS=$lefs DEF=$build/$level/6_final.def SPEF=$out PLATFORM_DIR=$PLATFORM_DIR \
        openroad -no_splash -threads 1 -exit "$root/flow/stage/rcx.tcl" > "$work/${level}_rcx.log" 2>&1 \
        || rm -f "$out"
}

if [ -z "$spef" ]; then
    command -v openroad >/dev/null || fail "openroad not found"
    for level in "${levels[@]}"; do
        extract_level $level &
    done
    wait
fi

# ----------------------------------------------------------------------------
# One timer session a level, corner and mode
# ----------------------------------------------------------------------------
run_one() {
    local level=$1 corner=$2 mode=$3
    local design_v=${netlist:-$build/$level/6_final.v}
    local design_spef=${spef:-$work/${level}_rcx.spef}
    local block_lib=""
    [ $level = tve_top ] && block_lib=$build/tve_slice/views/tve_slice_$corner.lib
    local log=$work/${level}_${corner}_$mode.log
    for file in "$design_v" "$design_spef" $block_lib; do
        if [ ! -s "$file" ]; then
            echo "missing $file" > "$log"
            return
        fi
    done
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_MODE=$mode \
    CLOCK_NETLIST=$design_v CLOCK_SPEF=$design_spef CLOCK_BLOCK_LIB=$block_lib \
    CLOCK_SDC=$root/constraints/$level.sdc \
        sta -no_init -no_splash -threads 1 -exit "$root/scripts/clock_report.tcl" > "$log" 2>&1
}

for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
        for mode in "${modes[@]}"; do
            run_one $level $corner $mode &
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                sleep 2
            done
        done
    done
done
wait

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
verdict=0
for level in "${levels[@]}"; do
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            log=$work/${level}_${corner}_$mode.log
            echo
            echo "$level  mode $mode  corner $corner"
            if ! grep -q "^CLOCKS DONE $level $mode $corner " "$log"; then
                grep -E '^Error|^missing' "$log" "$work/${level}_rcx.log" 2>/dev/null | head -3
                echo "  no result, see $log"
                verdict=1
                continue
            fi
            printf "  %-9s %-9s %6s %8s %8s %8s %8s\n" clock sinks count min mean max skew
            awk '$1 == "LATENCY" { printf "  %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f\n", $5, $6, $7, $8, $9, $10, $11 }' "$log"
            printf "  %-9s %9s %8s %8s  %s\n" clock registers spread limit "port registers from the mean"
            awk '$1 == "PORTSKEW" { printf "  %-9s %9d %8.1f %8.1f  %s %s\n", $5, $6, $7, $8, $9, $10 }' "$log"
            printf "  %-9s %9s %8s %8s %6s  %s\n" clock pins worst limit over "tree slew"
            awk '$1 == "SLEW" { printf "  %-9s %9d %8.1f %8.1f %6d  %s %s\n", $5, $6, $7, $8, $9, $10, $11 }' "$log"
            awk '$1 == "SLEWPIN" { printf "    over: %s %s ps\n", $6, $7 }' "$log" | head -5
            grep -q "^CLOCKS DONE .* failures 0$" "$log" || verdict=1
        done
    done
done

# ----------------------------------------------------------------------------
# Tree slew by corner, worst over modes and clocks
# ----------------------------------------------------------------------------
echo
echo "clock tree slew by corner"
printf "  %-9s %-6s %8s %8s  %-7s %s\n" level corner slew limit verdict "worst pin"
for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
        logs=()
        for mode in "${modes[@]}"; do
            logs+=("$work/${level}_${corner}_$mode.log")
        done
        line=$(cat "${logs[@]}" 2>/dev/null | awk -v level=$level -v corner=$corner -v runs=${#modes[@]} '
            $1 == "CLOCKS" && $2 == "DONE" { done++ }
            $1 == "SLEW" {
                seen++
                if ($7 >= worst) { worst = $7; pin = $11 }
                limit = $8
                over += $9
            }
            END {
                if (done < runs || !seen) {
                    printf "  %-9s %-6s %8s %8s  %-7s %s\n", level, corner, "-", "-", "FAIL", "no result"
                    exit 1
                }
                verdict = over ? "FAIL" : "PASS"
                printf "  %-9s %-6s %8.1f %8.1f  %-7s %s\n", level, corner, worst, limit, verdict, pin
                exit over ? 1 : 0
            }')
        [ $? -eq 0 ] || verdict=1
        echo "$line"
    done
done

echo
[ $verdict -eq 0 ] || fail "a limit is broken or a run gave no result, see $work"
echo "CLOCKS PASS"
