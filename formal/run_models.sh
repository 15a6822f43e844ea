#!/usr/bin/env bash
# Protocol model runs

set -u

formal=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$formal/.." && pwd)
build="$root/build/formal"
threads=4
limit=300

runs=()
case "${1:-}" in
  "")         runs=(models) ;;
  --faults)   runs=(faults) ;;
  --findings) runs=(findings) ;;
  --all)      runs=(models faults findings) ;;
  *)
    echo "usage: $0 [--faults | --findings | --all]" >&2
    echo "  no option: the committed models must pass" >&2
    echo "  --faults, --findings: each patch in formal/faults or formal/findings" >&2
    echo "  is applied to a copy under build/formal, and each copy must fail" >&2
    exit 2 ;;
esac

passed=0
failed=0

note_pass() { echo "PASS $1: $2"; passed=$((passed + 1)); }
note_fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# Check for the tools first, so that a missing one fails the run
for tool in rumur cc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tools: $tool not found (rumur comes from the Debian package rumur)"
    echo "formal: 0 passed, 1 failed"
    exit 1
  fi
done
echo "rumur: $(rumur --version 2>&1 | head -n 1)"
mkdir -p "$build"

# Generate, compile and run one model; sets verdict to pass, fail, timeout or broken
check() {
  local name=$1 model=$2 deadlock=$3 dir=$4
  local log="$dir/$name.log"
  verdict=broken
  summary=""

  echo "  $name: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$dir/$name.c" "$model" > "$dir/$name.rumur.log" 2>&1; then
    summary="rumur rejected the model, see $dir/$name.rumur.log"
    return
  fi

  echo "  $name: compiling"
  if ! cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/$name.cc.log" 2>&1; then
    summary="the verifier did not compile, see $dir/$name.cc.log"
    return
  fi

  echo "  $name: checking on $threads threads, limit $limit s"
  local start=$SECONDS
  timeout "$limit" "$dir/$name" > "$log" 2>&1 &
  local pid=$!
  local next=$((SECONDS + 20))
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    if [ "$SECONDS" -ge "$next" ]; then
      echo "  $name: $(grep -Eo '[0-9]+ states explored|[0-9]+ remaining' "$log" | tail -n 1) after $((SECONDS - start)) s"
      next=$((SECONDS + 20))
    fi
  done
  wait "$pid"
  local status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    verdict=timeout
    summary="no result within $limit s"
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict=pass
    summary="$states"
  elif grep -q 'error trace for\|violated' "$log"; then
    verdict=fail
    summary="$(grep -A 2 'error trace for\|violated' "$log" | grep -v 'error trace for\|^--$\|^\s*$' | head -n 1 | sed 's/^\s*//'), $states"
  else
    summary="verifier exit status $status without a result, see $log"
  fi
}

# Write a copy of the pipeline model with sed edits
variant() {
  local name=$1 dir=$2
  shift 2
  sed "$@" "$formal/probe_pipeline.m" > "$dir/$name.m"
}

# Check a copy made by variant, after making sure that its edit took
run_variant() {
  local name=$1 deadlock=$2 dir=$3 marker=$4
  if ! grep -q "$marker" "$dir/$name.m" || cmp -s "$dir/$name.m" "$formal/probe_pipeline.m"; then
    note_fail "$name" "the copy of probe_pipeline.m could not be made"
    return
  fi
  check "$name" "$dir/$name.m" "$deadlock" "$dir"
  if [ "$verdict" = pass ]; then note_pass "$name" "$summary"; else note_fail "$name" "$verdict, $summary"; fi
}

# Print the rules of a counterexample, one line each
trail() {
  grep -E '^(Startstate|Rule) ' "$1" | sed -e 's/ fired\.$//' -e 's/^/      /' | tail -n 25
}

# Committed models
if [[ " ${runs[*]} " == *" models "* ]]; then
  echo "models"
  dir="$build/models"
  mkdir -p "$dir"

  check credit_links "$formal/credit_links.m" stuck "$dir"
  if [ "$verdict" = pass ]; then note_pass credit_links "$summary"; else note_fail credit_links "$verdict, $summary"; fi

  # Check the pipeline's invariants at full size, and its liveness with a
  # two-entry pool, because the liveness pass at three entries runs past the limit
  variant probe_pipeline "$dir" -e '/^liveness/,/;$/d'
  run_variant probe_pipeline stuttering "$dir" '^invariant'

  variant probe_pipeline_liveness "$dir" -e 's/^  POOL        : 3;/  POOL        : 2;/'
  run_variant probe_pipeline_liveness stuttering "$dir" '^  POOL        : 2;'

  # Run all four lanes in one bank for the load drain bound
  variant probe_pipeline_4lanes "$dir" \
    -e 's/^  LANES       : 2;/  LANES       : 4;/' \
    -e 's/^  BANKS       : 2;/  BANKS       : 1;/' \
    -e 's/^  BANK_CODES  : 4;/  BANK_CODES  : 1;/'
  run_variant probe_pipeline_4lanes stuttering "$dir" '^  BANK_CODES  : 1;'
fi

# Patched copies that must fail
for kind in faults findings; do
  [[ " ${runs[*]} " == *" $kind "* ]] || continue
  echo "$kind"
  shopt -s nullglob
  patches=("$formal/$kind"/*.patch)
  shopt -u nullglob
  if [ "${#patches[@]}" -eq 0 ]; then
    note_fail "$kind" "no patches in formal/$kind"
    continue
  fi

  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    dir="$build/$kind/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$formal"/*.m "$dir"/
    echo "  $name: $(head -n 1 "$patch_file")"

    if ! patch -p1 -s -d "$dir" < "$patch_file" > "$dir/patch.log" 2>&1; then
      note_fail "$name" "the patch does not apply, see $dir/patch.log"
      continue
    fi
    model=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file" | head -n 1)
    case "$model" in
      credit_links.m)   deadlock=stuck ;;
      probe_pipeline.m) deadlock=stuttering ;;
      *) note_fail "$name" "the patch names no model"; continue ;;
    esac

    check "$name" "$dir/$model" "$deadlock" "$dir"
    if [ "$verdict" = fail ]; then
      note_pass "$name" "counterexample found ($summary)"
      trail "$dir/$name.log"
    else
      note_fail "$name" "expected a counterexample, got $verdict, $summary"
    fi
  done
done

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
