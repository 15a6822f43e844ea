#!/bin/bash
# Packages for the checks
set -euo pipefail

packages="make git python3 rsync"
missing=""
for package in $packages; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
fi

# Check the installed tools
for tool in signoff verilator openroad yosys; do
    command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
