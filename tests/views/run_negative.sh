#!/bin/bash
# Negative tests of tests/views/read_views.sh: each damaged copy of the views
# must fail its check and keep every other verdict of the intact views.
#
#   run_negative.sh VIEWS BUILD
set -u
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: run_negative.sh VIEWS BUILD"
    exit 2
fi
views=$(cd "$1" && pwd)
build=$(cd "$2" && pwd)
out=${READ_VIEWS_NEGATIVE_OUT:-$root/build/read-views-negative}
read_views=$root/tests/views/read_views.sh
rm -rf "$out"
mkdir -p "$out"
failed=0
weak=""

verdicts() {
    grep -E '^(PASS|FAIL) ' "$1" | awk '{print $2, $1}' | sort
}

# The intact views, read once; their block timing serves every copy.
"$read_views" "$views" "$build" "$out/reference" > "$out/reference.txt" 2>&1
verdicts "$out/reference.txt" > "$out/reference.verdicts"
echo "reference: $(tail -n 1 "$out/reference.txt"), $(grep -c ' PASS$' "$out/reference.verdicts") of\
 $(wc -l < "$out/reference.verdicts") checks pass"

# case, step, checks that the damage must fail. An input turned into an
# output, or stripped of its arcs, leaves its setup and hold without a model
# figure as well.
while read -r name step checks; do
    copy=$out/$name
    mkdir -p "$copy/views"
    cp "$views"/srsa.lef "$views"/srsa_ss.lib "$views"/srsa_ff.lib "$views"/srsa_func.sdc "$views"/srsa.v \
        "$views"/slice_place.tcl "$views"/srsa_scan.tsv "$copy/views/"
    if ! python3 "$root/tests/views/damage.py" "$name" "$copy/views" > "$copy/damage.log" 2>&1; then
        echo "ERROR $name: the damage failed (see $copy/damage.log)"
        failed=1
        continue
    fi
    "$read_views" --only "$step" --timing "$out/reference" "$copy/views" "$build" "$copy" > "$copy.txt" 2>&1
    verdicts "$copy.txt" > "$copy.verdicts"
    missed=""
    for check in $checks; do
        if ! grep -qx "$check FAIL" "$copy.verdicts"; then
            missed="$missed $check"
        fi
    done
    pattern="^($(echo $checks | tr ' ' '|')) "
    changed=$(join <(grep -Ev "$pattern" "$copy.verdicts") <(grep -Ev "$pattern" "$out/reference.verdicts") \
        | awk '$2 != $3 {print $1}' | tr '\n' ' ')
    if [ -n "$missed" ]; then
        echo "MISSED $name: did not fail$missed"
        failed=1
    elif [ -n "$changed" ]; then
        echo "UNCLEAN $name: other verdicts changed: $changed"
        failed=1
    else
        weak_here=""
        for check in $checks; do
            grep -qx "$check PASS" "$out/reference.verdicts" || weak_here="$weak_here $check"
        done
        if [ -n "$weak_here" ]; then
            echo "WEAK $name: FAIL, but the intact views fail$weak_here as well"
            weak="$weak $name"
        else
            echo "ok $name: $checks FAIL, other verdicts of the step as on the intact views"
        fi
    fi
    for check in $checks; do
        grep -E "^FAIL +$check " "$copy.txt" | cut -c1-220 | sed 's/^/    /'
    done
done <<'CASES'
lef_size lef lef_size
lef_pin_layer lef lef_pins
lef_obstruction lef lef_obstructions
lef_supply_layer lef lef_supplies
liberty_truncated liberty ss_read ss_ports ss_setup ss_hold ss_outputs ss_untimed
liberty_port_dropped liberty ss_ports
liberty_direction liberty ff_ports ff_setup ff_hold
liberty_setup liberty ss_setup
liberty_hold liberty ff_hold
liberty_output liberty ss_outputs
liberty_arcs_dropped liberty ss_untimed ss_setup ss_hold
slice_offset slices slice_script
scan_swapped scan scan_order
scan_dropped scan scan_ports scan_order
scan_polarity scan scan_order
CASES

if [ $failed -ne 0 ]; then
    echo "NEGATIVE TESTS FAIL"
    exit 1
fi
if [ -n "$weak" ]; then
    echo "NEGATIVE TESTS PASS, weak where the intact views fail already:$weak"
else
    echo "NEGATIVE TESTS PASS"
fi
