#!/usr/bin/env bash
# Four-state reset simulation of the RTL with Icarus Verilog
# usage: run_xprop.sh [--rtl DIR] [--work DIR] [PLUSARGS...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=$root/build/xprop/run
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$(realpath -m "$2"); shift 2 ;;
        --work) work=$(realpath -m "$2"); shift 2 ;;
        *) break ;;
    esac
done
if [ -z "${FLOW_HOME:-}" ]; then
    echo "run_xprop: FLOW_HOME is not set"
    echo "XPROP FAIL"
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog

rm -rf "$work"
mkdir -p "$work"

# Icarus cannot parse the SRAM model's specify block, so it is dropped. The
# model also ORs every write into the old word, which would leave bits of an
# unknown word unknown after a write, so a write replaces the word instead.
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if grep -q "specify\|mem\[addr_in\]);" "$work/fakeram_256x128.v"; then
    echo "run_xprop: the SRAM model is not as expected"
    echo "XPROP FAIL"
    exit 1
fi

sources=("$rtl"/*.v)
if [ ! -f "${sources[0]}" ]; then
    echo "run_xprop: no RTL in $rtl"
    echo "XPROP FAIL"
    exit 1
fi

# The kit's models draw warnings on specify paths that Icarus ignores.
if ! iverilog -g2012 -o "$work/xprop.vvp" -s srsa_xprop_tb \
        "$root/tb/xprop/srsa_xprop_tb.sv" "${sources[@]}" \
        "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "$work/fakeram_256x128.v" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -40
    echo "XPROP FAIL"
    exit 1
fi

status=0
vvp -n "$work/xprop.vvp" "$@" > "$work/xprop.log" 2>&1 || status=$?
cat "$work/xprop.log"
last=$(tail -n 1 "$work/xprop.log")
# A failed RTL assertion is printed as an ERROR line and does not stop the run.
if grep -q "^ERROR:" "$work/xprop.log"; then
    echo "run_xprop: $(grep -c "^ERROR:" "$work/xprop.log") RTL assertion failures"
    echo "XPROP FAIL"
    exit 1
fi
if [ "$status" -ne 0 ] || [ "$last" != "XPROP PASS" ]; then
    case "$last" in
        "XPROP FAIL"*) ;;
        *) echo "XPROP FAIL" ;;
    esac
    exit 1
fi
