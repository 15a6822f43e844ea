#!/bin/bash
# Stage runner keyed by content
#
# stage.sh DIR --in FILE.. --out FILE.. -- COMMAND..
# The stage runs when the hash of its command and of its input files differs from the
# one stored after its last good run, or when an output is missing.

set -u
dir=$1
shift
inputs=()
outputs=()
list=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case $1 in
        --in) list=in ;;
        --out) list=out ;;
        *) if [ "$list" = in ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
    esac
    shift
done
shift
name=$(basename "$dir")

# hash the command and the inputs
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stage $name: input $file is missing" >&2
        exit 1
    fi
done
key=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

# skip a stage whose inputs are unchanged
fresh=1
if [ ! -f "$dir/inputs.sha256" ] || [ "$(cat "$dir/inputs.sha256")" != "$key" ]; then
    fresh=0
fi
for file in "${outputs[@]}"; do
    [ -f "$file" ] || fresh=0
done
if [ $fresh = 1 ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

# run the stage
mkdir -p "$dir"
rm -f "$dir/inputs.sha256"
echo "stage $name: running"
start=$(date +%s)
if ! "$@" > "$dir/log" 2>&1; then
    tail -n 20 "$dir/log" >&2
    echo "stage $name: failed, see $dir/log" >&2
    exit 1
fi
for file in "${outputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stage $name: the run wrote no $file" >&2
        exit 1
    fi
done
echo "$key" > "$dir/inputs.sha256"
echo "stage $name: done in $(( $(date +%s) - start )) s"
