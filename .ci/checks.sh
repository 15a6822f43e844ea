#!/bin/bash
# Landing checks, each a make target, with a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step and count it
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Run a step in the background, to be awaited by name
background() {
    local name="$1"
    shift
    ( step "$name" "$@" > "build/ci/$name.step" 2>&1; ) &
    eval "pid_$name=$!"
}

await() {
    local name="$1"
    local pid_var="pid_$name"
    wait "${!pid_var}"
    cat "build/ci/$name.step"
    if grep -q "^ci: $name passed" "build/ci/$name.step"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

step lock make lock
step lanes make check-lanes

# Benches, mutants and coverage of both levels beside the layout flow
background bench_partition make bench-hjp_partition
background bench_top make bench-hjp_top
background mutants_partition make mutants-hjp_partition
background mutants_top make mutants-hjp_top
background coverage_partition make coverage-hjp_partition
background coverage_top make coverage-hjp_top

# Partition through placement and its checks, then through routing to its views
step place_partition make place-hjp_partition
background early_partition make early-hjp_partition
step floorplan_partition make check-floorplan-hjp_partition
step floorplan_bad_partition make check-floorplan-bad-hjp_partition
step equiv_partition make equiv-hjp_partition
step layout_partition make layout-hjp_partition
step route_partition make check-route-hjp_partition
background equiv_final_partition make equiv-final-hjp_partition
background equiv_final_bad_partition make equiv-final-bad-hjp_partition
step targets_partition make ci-targets-hjp_partition

# Top through placement on the routed partition's views, its checks, then routing
step place_top make place-hjp_top
background early_top make early-hjp_top
step floorplan_top make check-floorplan-hjp_top
step floorplan_bad_top make check-floorplan-bad-hjp_top
step equiv_top make equiv-hjp_top
step equiv_bad_top make equiv-bad-hjp_top
step layout_top make layout-hjp_top
step route_top make check-route-hjp_top
background equiv_final_top make equiv-final-hjp_top
background equiv_final_bad_top make equiv-final-bad-hjp_top
step targets_top make ci-targets-hjp_top

# Netlist simulations and the map on the final netlists, and the bad cases of the own checks
step netsim make netsim
step netsim_bad make netsim-bad
step route_bad make check-route-bad
step open_items_bad make open-items-bad
step targets_bad make check-targets-bad
step handoff_sdc_bad make handoff-sdc-bad
step bist_static make bist-static
step reset_race make reset-race
step bist_static_bad make bist-static-bad
step handoff_flat_bad make handoff-flat-bad

await early_partition
await equiv_final_partition
await equiv_final_bad_partition
await equiv_final_top
await equiv_final_bad_top
await early_top
await bench_partition
await bench_top
await mutants_partition
await mutants_top
await coverage_partition
await coverage_top

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
