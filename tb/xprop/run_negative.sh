#!/usr/bin/env bash
# The four-state simulation must fail on a design without reset of
# m_axis_tvalid, and on a run that never asserts the resets.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/xprop/negative
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL copy with the reset terms of m_axis_tvalid removed
cp "$root"/rtl/*.v "$work/rtl/"
sed -i 's/m_axis_tvalid <= port_rst_n & rst_n & valid_next;/m_axis_tvalid <= valid_next;/' "$work/rtl/srsa_report.v"
if cmp -s "$root/rtl/srsa_report.v" "$work/rtl/srsa_report.v"; then
    echo "run_negative: the m_axis_tvalid reset was not found in srsa_report.v"
    exit 1
fi

failed=0
if "$root/tb/xprop/run_xprop.sh" --rtl "$work/rtl" --work "$work/no_tvalid_reset" > "$work/no_tvalid_reset.out" 2>&1; then
    echo "run_negative: the bench passed on RTL without the m_axis_tvalid reset"
    failed=1
else
    echo "RTL without the m_axis_tvalid reset:"
    grep -m 3 "after the reset fall" "$work/no_tvalid_reset.out"
    tail -n 1 "$work/no_tvalid_reset.out"
fi

if "$root/tb/xprop/run_xprop.sh" --work "$work/skip_reset" +skip_reset > "$work/skip_reset.out" 2>&1; then
    echo "run_negative: the bench passed with the resets never asserted"
    failed=1
else
    echo "resets never asserted:"
    grep -m 3 "after the reset fall" "$work/skip_reset.out"
    tail -n 1 "$work/skip_reset.out"
fi

if [ "$failed" -ne 0 ]; then
    echo "NEGATIVE FAIL"
    exit 1
fi
echo "NEGATIVE PASS"
