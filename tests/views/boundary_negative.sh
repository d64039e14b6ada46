#!/bin/bash
# Negative tests of tests/views/check_boundary.py: the intact LEF passes,
# and each damaged copy fails with its difference named.
#
#   boundary_negative.sh LEF
set -u
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: boundary_negative.sh LEF"
    exit 2
fi
lef=$1
out=${BOUNDARY_NEGATIVE_OUT:-$root/build/boundary-negative}
check="python3 $root/tests/views/check_boundary.py"
rm -rf "$out"
mkdir -p "$out"
failed=0

if $check "$lef" > "$out/intact.txt" 2>&1; then
    echo "ok intact: $(tail -n 1 "$out/intact.txt")"
else
    echo "ERROR intact: the check fails on $lef, so no damage can show"
    sed 's/^/    /' "$out/intact.txt"
    exit 1
fi

# case, words that the failure must name
while read -r name expected; do
    mkdir -p "$out/$name"
    cp "$lef" "$out/$name/srsa.lef"
    if ! python3 "$root/tests/views/damage.py" "$name" "$out/$name" > "$out/$name/damage.log" 2>&1; then
        echo "ERROR $name: the damage failed (see $out/$name/damage.log)"
        failed=1
        continue
    fi
    if cmp -s "$lef" "$out/$name/srsa.lef"; then
        echo "ERROR $name: the damage left the LEF as it was"
        failed=1
        continue
    fi
    $check "$out/$name/srsa.lef" > "$out/$name.txt" 2>&1
    status=$?
    if [ $status -eq 0 ] || ! grep -q '^FAIL boundary' "$out/$name.txt"; then
        echo "MISSED $name: the check did not fail"
        failed=1
    elif ! grep -qF "$expected" "$out/$name.txt"; then
        echo "UNNAMED $name: failed without naming '$expected'"
        failed=1
    else
        echo "ok $name: FAIL naming '$expected'"
    fi
    grep -vE '^(PASS|FAIL) ' "$out/$name.txt" | cut -c1-200 | sed 's/^/    /'
    grep -E '^(PASS|FAIL) ' "$out/$name.txt" | cut -c1-200 | sed 's/^/    /'
done <<'CASES'
boundary_pin_moved pin clk rectangles differ
boundary_pin_renamed pin m_axis_valid added
boundary_pin_order pin order differs
boundary_size SIZE 226.216 BY 141
boundary_obstruction obstruction on M4 0 0 226 141
boundary_unread ANTENNAGATEAREA 0.1 ;' not read in pin clk
boundary_truncated no OBS
CASES

if [ $failed -ne 0 ]; then
    echo "NEGATIVE TESTS FAIL"
    exit 1
fi
echo "NEGATIVE TESTS PASS"
