#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh  Equivalence of a level's last netlist with its RTL
# ============================================================================
# usage: eqcheck.sh LEVEL NETLIST WORK_DIR
# Exit 0 only when eqcheck proves the netlist equal.
set -u

level=${1:?usage: eqcheck.sh LEVEL NETLIST WORK_DIR}
netlist=${2:?usage: eqcheck.sh LEVEL NETLIST WORK_DIR}
work=${3:?usage: eqcheck.sh LEVEL NETLIST WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}

fail() {
    echo "EQUIVALENCE FAIL ($*)"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
netlist=$(realpath "$netlist")
stages=$(dirname "$netlist")/synth_stages
[ -d "$stages" ] || fail "no synthesis stages at $stages"
case $level in
    tve_slice)
        clocks="[core_clk]"
        resets="{core_rst_n: 0}"
        reset_cycles=8
        directories="common mem slice"
        boxes=()
        ;;
    tve_top)
        clocks="[core_clk, ring_clk]"
        resets="{core_rst_n: 0, ring_rst_n: 0}"
        reset_cycles=64
        directories="common mem top"
        boxes=(--blackbox tve_slice)
        ;;
    *)
        fail "unknown level $level"
        ;;
esac

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work" || fail "no work folder"

# Libraries, unpacked
libs=()
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        source=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)
        target=in/${group}_${vt}.lib
        case $source in
            *.gz) gzip -dc "$source" > "$target" ;;
            *)    cp "$source" "$target" ;;
        esac
        libs+=("$target")
    done
done
for memory in fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46; do
    cp "$platform/lib/NLDM/$memory.lib" in/
    libs+=("in/$memory.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low. Cells that
# nothing reads stay, since synthesis keeps the spare groups.
sources=()
for directory in $directories; do
    sources+=("$root"/rtl/$directory/*.v)
done
[ $level = tve_slice ] || sources+=("$root/rtl/slice/tve_slice.v")
gatesyn ref --top $level "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out --all-boxes \
    --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
    || { tail -20 ref.log; fail "reference not written"; }

# Netlist copy without scan_out and without cells that have no pins. A cell
# that drives the port (its output buffer) drives a dangling wire instead.
awk '
    /^module / { header = 1 }
    header && /^ *scan_out,?$/ { next }
    header && /\);$/ { header = 0 }
    /^ *output .*scan_out;$/ { sub(/output/, "wire"); sub(/scan_out;/, "scan_out_cut;"); print; next }
    /^ *assign scan_out(\[[0-9]+\])? = / { next }
    /^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/ { next }
    { print }
' "$netlist" | sed -E 's/\.([A-Za-z0-9_]+)\(scan_out(\[[0-9]+\])?\)/.\1(scan_out_cut\2)/g' > in/net.v \
    || fail "netlist copy"
! grep -qE '^ *(output (\[[0-9:]+\] )?)?scan_out[,;)]|assign scan_out' in/net.v \
    || fail "scan_out left in the netlist copy"
cp -r "$stages" in/stages || fail "synthesis stages not copied"

# The stages name the slice but do not define it, and eqcheck reads no
# stage that uses an undefined module, so each gets the black boxes' ports.
if [ ${#boxes[@]} -gt 0 ]; then
    for stage in in/stages/*.v; do
        tail -n +2 in/ref.v.boxes >> "$stage" || fail "black boxes not added to $stage"
    done
fi

# An unknown of the RTL (a read past the end of a six-entry store) lets
# any value pass, once the reference's findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt | sed 's/^/INFO reference finding /'
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    [ $level = tve_slice ] || echo "control_rule: off"
    echo "reset: $resets"
    echo "reset_cycles: $reset_cycles"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
tail -15 run.log
echo "INFO eqcheck exit $status after $elapsed s"
[ $status -eq 0 ] || fail "$level, exit $status, see $work"
echo "EQUIVALENCE PASS $level"
