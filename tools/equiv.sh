#!/bin/bash
# Equivalence of a level's netlist with its RTL
# usage: tools/equiv.sh LEVEL NETLIST STAGES_DIR
set -euo pipefail

level="$1"
netlist="$2"
stages="$3"
root="$(pwd)"

# The checker refuses paths through links and inputs in its working folder,
# so work in the real build folder with the inputs one folder below.
work="$(realpath -m build)/equiv/$level"
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $level, netlist $netlist"

# List the kit's slow libraries and the macro views
libs=$(FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" tclsh <<TCL
source $root/flow/kit.tcl
puts [join [concat \$kit(libs,slow) \$kit(macro_libs)] " "]
TCL
)

# Take the RTL without the macros' simulation models
sources=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e '/^macros\//d' "rtl/$level.f")
if [ "$level" = "hjp_top" ]; then
    sources=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e '/^macros\//d' rtl/hjp_partition.f rtl/hjp_top.f)
fi

# Drop the scan outputs, which the RTL ties low and the netlist stitches
gatesyn ref --top "$level" $(for lib in $libs; do echo --lib "$lib"; done) \
    --blackbox fakeram_256x128 --blackbox fakeram7_64x256 \
    --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $sources > "$work/ref.log" 2>&1
python3 scripts/strip_ports.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/st"

# Write the job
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
    echo "clock: ['core_clk']"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/st']"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
} > "$work/job.yaml"

# Run the proof; only exit 0 passes
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -h "Verdict" eqcheck.log | tail -1
if [ $status -ne 0 ]; then
    echo "equiv: $level FAILED with exit $status, see $work/eqcheck.log"
    tail -n 12 eqcheck.log
    exit 1
fi
echo "equiv: $level passed"
