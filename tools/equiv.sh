#!/bin/bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

usage="usage: tools/equiv.sh [--work DIR] [--rtl 'FILES'] [--block NAME=LIB].. [--threads N] [--modes 'func capture'] [--budget SECONDS] LEVEL NETLIST STAGES_DIR"
work=""
rtl=""
blocks=()
threads=4
modes="func capture"
budget=1800
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work="$2"; shift 2 ;;
        --rtl) rtl="$2"; shift 2 ;;
        --block) blocks+=("$2"); shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        --modes) modes="$2"; shift 2 ;;
        --budget) budget="$2"; shift 2 ;;
        -*) echo "$usage" >&2; exit 4 ;;
        *) break ;;
    esac
done
[ $# -eq 3 ] || { echo "$usage" >&2; exit 4; }
level="$1"
netlist="$(realpath "$2")"
stages="$3"
root="$(pwd)"
start=$(date +%s)

# The checker refuses paths through links and inputs in its working folder,
# so work in the real build folder with the inputs one folder below.
work="$(realpath -m "${work:-build/equiv/$level}")"
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $level, netlist $netlist, in $work"

# List the kit's slow libraries and the macro views
libs=$(FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" tclsh <<TCL
source $root/flow/kit.tcl
puts [join [concat \$kit(libs,slow) \$kit(macro_libs)] " "]
TCL
)

# Box the hardened blocks by their Liberty views
boxes="--blackbox fakeram_256x128 --blackbox fakeram7_64x256"
for block in "${blocks[@]}"; do
    name="${block%%=*}"
    lib="${block#*=}"
    if [ ! -f "$lib" ]; then
        echo "equiv: $level FAILED, no Liberty view $lib of $name"
        exit 4
    fi
    boxes="$boxes --blackbox $name"
    libs="$libs $(realpath "$lib")"
    echo "equiv: $name is a box, view $lib"
done

# Take the RTL without the macros' simulation models
if [ -z "$rtl" ]; then
    rtl=$(sed -e 's/#.*//' -e 's://.*::' -e '/^[[:space:]]*$/d' -e '/^macros\//d' "rtl/$level.f")
fi

# Drop the scan outputs, which the RTL ties low and the netlist stitches
gatesyn ref --top "$level" $(for lib in $libs; do echo --lib "$lib"; done) $boxes \
    --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $rtl > "$work/ref.log" 2>&1 || {
    echo "equiv: $level FAILED, no reference, see $work/ref.log"
    tail -n 12 "$work/ref.log"
    exit 4
}
python3 scripts/strip_ports.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/st"

# List the clocks that the level has
clocks="'core_clk'"
if grep -q "^ *input *apb_pclk;" "$work/in/net.v"; then
    clocks="$clocks, 'apb_pclk'"
fi

# Prove the functional mode, then capture, where test_mode bypasses the
# reset synchronizers and opens every clock gate. Only exit 0 passes.
cd "$work"
for mode in $modes; do
    case $mode in func|capture) ;; *) echo "equiv: unknown mode $mode" >&2; exit 4 ;; esac
    test_mode=0
    [ $mode = capture ] && test_mode=1

    # write the job
    # With two clocks the glitch and crossing rule has to be off; the
    # crossings are judged by the sign-off's crossing check instead.
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [$clocks]"
        case "$clocks" in *,*) echo "control_rule: off" ;; esac
        echo "constants: {scan_en: 0, test_mode: $test_mode}"
        echo "hints: ['in/st']"
        echo "budget_wall_s: $budget"
        echo "threads: $threads"
        echo "report_json: 'report_$mode.json'"
    } > job_$mode.yaml
    echo "equiv: $level $mode, clocks $clocks, $threads threads"

    # run the proof
    set +e
    eqcheck --config job_$mode.yaml > eqcheck_$mode.log 2>&1
    status=$?
    set -e
    grep -h "Verdict" eqcheck_$mode.log | tail -1
    if [ $status -ne 0 ]; then
        echo "equiv: $level $mode FAILED with exit $status after $(( $(date +%s) - start )) s, see $work/eqcheck_$mode.log"
        tail -n 12 eqcheck_$mode.log
        exit $status
    fi
done

# record what was proven
# The flat netlist of the hand-off holds only netlists named here.
{
    echo "level $level"
    echo "netlist $netlist"
    echo "sha256 $(sha256sum < "$netlist" | cut -d' ' -f1)"
    echo "modes $modes"
    echo "seconds $(( $(date +%s) - start ))"
} > proven.txt
echo "equiv: $level passed in $(( $(date +%s) - start )) s"
