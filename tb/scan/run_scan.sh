#!/usr/bin/env bash
# Scan shift simulation of a netlist with Icarus Verilog
# usage: run_scan.sh [NETLIST] [CHAIN_TABLE] [WORK_DIR] [PLUSARGS...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/srsa_final.v}")
table=$(realpath -m "${2:-$root/build/flow/scan_chains.tsv}")
work=$(realpath -m "${3:-$root/build/scan-dev/sim}")
shift $(($# < 3 ? $# : 3))

for file in "$netlist" "$table"; do
    if [ ! -f "$file" ]; then
        echo "run_scan: $file not found"
        echo "SCAN FAIL"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ]; then
    echo "run_scan: FLOW_HOME is not set"
    echo "SCAN FAIL"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# models and chain checks
if ! python3 "$root/tb/scan/scan_prepare.py" "$netlist" "$table" "$work"; then
    echo "SCAN FAIL"
    exit 1
fi

# The kit's models draw warnings on specify paths that Icarus ignores.
if ! iverilog -g2012 -o "$work/scan.vvp" -s srsa_scan_tb -I "$work" \
        "$root/tb/scan/srsa_scan_tb.sv" "$work/cells.v" "$work/physical.v" \
        "$work/fakeram_256x128.v" "$netlist" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -40
    echo "SCAN FAIL"
    exit 1
fi

status=0
vvp -n "$work/scan.vvp" "$@" > "$work/scan.log" 2>&1 || status=$?
cat "$work/scan.log"
last=$(tail -n 1 "$work/scan.log")
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
    case "$last" in
        "SCAN FAIL"*) ;;
        *) echo "SCAN FAIL" ;;
    esac
    exit 1
fi
