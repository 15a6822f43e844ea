#!/usr/bin/env bash
# Netlist check runner
set -u

# read NAME LOG [--expect-fail] [-i INPUT]... -p PATTERN... -- COMMAND...
name=$1
log=$2
shift 2
expect_fail=0
patterns=()
inputs=()
while [ $# -gt 0 ]; do
    case $1 in
        --expect-fail) expect_fail=1 ;;
        -p) patterns+=("$2"); shift ;;
        -i) inputs+=("$2"); shift ;;
        --) shift; break ;;
        *) echo "$name: FAIL (unknown option $1)"; exit 2 ;;
    esac
    shift
done
mkdir -p "$(dirname "$log")"

# refuse to run without the inputs
for input in "${inputs[@]}"; do
    if [ ! -s "$input" ]; then
        echo "$name: FAIL (missing input $input)"
        exit 1
    fi
done

# run the command, showing its progress
echo "$name: $*" | cut -c1-300
/usr/bin/time -f '%e %M' -o "$log.time" "$@" 2>&1 | tee "$log" | grep -E --line-buffered \
    '(PASS|FAIL|Bad case|scan map|netsim|cycle|released|run |ready|error|Error)' | \
    grep -v -E '^(  PASS|chain [0-9]+: PASS)'
status=${PIPESTATUS[0]}
read -r wall memory < <(tail -n 1 "$log.time")
usage="wall ${wall:-?} s, memory $(( ${memory:-0} / 1024 )) MB"

# Judge the log. A check passes when the command exits 0 and its log holds
# every pattern. With --expect-fail the patterns name the failures that a bad
# input must cause, and the check passes when all of them are found.
missing=0
for pattern in "${patterns[@]}"; do
    if ! grep -q -E -- "$pattern" "$log"; then
        echo "$name: the log lacks '$pattern'"
        missing=1
    fi
done
if [ $expect_fail -eq 1 ]; then
    if [ $missing -eq 0 ] && [ ${#patterns[@]} -gt 0 ]; then
        echo "$name: PASS (the bad input failed as it must; $usage)"
        exit 0
    fi
    echo "$name: FAIL (the bad input was not caught; $usage)"
    exit 1
fi
if [ "$status" -eq 0 ] && [ $missing -eq 0 ] && [ ${#patterns[@]} -gt 0 ]; then
    echo "$name: PASS ($usage)"
    exit 0
fi
echo "$name: FAIL (exit $status; $usage)"
exit 1
