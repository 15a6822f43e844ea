#!/bin/bash
# Bad inputs for the flat timing sessions
set -euo pipefail

block="$1"
netlist="$2"
spef="$3"
out="$4"
mkdir -p "$out"

# rename the partition's module, so that the top's instances stay unlinked
sed -e "s/^module $block\b/module ${block}_renamed/" "$netlist" > "$out/unlinked.v"
grep -q "^module ${block}_renamed" "$out/unlinked.v"
echo "flat-bad: $out/unlinked.v has no module $block"

# drop the wires of the first net that has a driver and a load
awk '
    /^\*D_NET/ { inside = 1; name = $2; section = $0 "\n"; driver = 0; load = 0; next }
    inside && /^\*END/ {
        section = section $0 "\n"; inside = 0
        if (!dropped && driver && load) { dropped = 1; print name > "/dev/stderr"; next }
        printf "%s", section; next
    }
    inside {
        section = section $0 "\n"
        if ($1 == "*I" && $3 == "I") load = 1
        if (($1 == "*I" && $3 == "O") || ($1 == "*P" && $3 == "I")) driver = 1
        next
    }
    { print }
' "$spef" > "$out/top_net_missing.spef" 2> "$out/top_net_missing.txt"
if [ ! -s "$out/top_net_missing.txt" ]; then
    echo "flat-bad: no net to drop in $spef"
    exit 1
fi
echo "flat-bad: $out/top_net_missing.spef lacks the wires of one net"
