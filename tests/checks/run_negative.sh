#!/bin/bash
# Negative tests of flow/check_final.tcl and flow/check_clocks.tcl
set -eu
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CHECKS_NEGATIVE_OUT:-$root/build/checks-negative}
openroad="openroad -no_init -exit -threads 4"
mutate=$root/tests/checks/mutate.tcl

# The final database once it exists. Before that, the detail-placed one
# serves the final checks and the clock tree database the clock checks.
pick() {
    for db in "$@"; do
        if [ -f "$db" ]; then
            echo "$db"
            return
        fi
    done
}
flow_dir=$root/build/flow
final_base=${FINAL_BASE_DB:-$(pick "$flow_dir/17_final.odb" "$flow_dir/16_eco.odb" "$flow_dir/15_routed.odb" \
    "$flow_dir/11_placed.odb")}
clock_base=${CLOCK_BASE_DB:-$(pick "$flow_dir/17_final.odb" "$flow_dir/16_eco.odb" "$flow_dir/15_routed.odb" \
    "$flow_dir/14_groute.odb" "$flow_dir/13_shift.odb" "$flow_dir/12_cts.odb")}

final_names="bit_slices layers outline pin_sides scan slvt_share utilization"
clock_names="arrivals clk_skew sram_clock"

mkdir -p "$out"
failed=0
weak=""

# check script, database, name: runs the check and leaves its verdicts in
# $out/name.verdicts. A check that leaves no report, or not every verdict,
# has crashed.
run_check() {
    local report=$out/$3.txt expected
    rm -f "$report" "$out/$3.verdicts"
    CHECK_DB=$2 CHECK_REPORT=$report $openroad -log "$out/$3.log" "$root/flow/$1" > /dev/null 2>&1 || true
    if [ ! -s "$report" ]; then
        echo "ERROR $3: $1 wrote no report (see $out/$3.log)"
        return 1
    fi
    grep -E '^(PASS|FAIL) ' "$report" | awk '{print $2, $1}' | sort > "$out/$3.verdicts"
    expected=$([ "$1" = check_final.tcl ] && echo "$final_names" || echo "$clock_names")
    if [ "$(awk '{print $1}' "$out/$3.verdicts" | tr '\n' ' ' | sed 's/ $//')" != "$expected" ]; then
        echo "ERROR $3: $1 did not give exactly the verdicts $expected"
        return 1
    fi
}

make_copy() {
    rm -f "$out/$2.odb"
    if ! MUTATION=$1 SOURCE_DB=$3 TARGET_DB=$out/$2.odb $openroad -log "$out/$2.mutate.log" "$mutate" > /dev/null 2>&1 \
        || [ ! -f "$out/$2.odb" ]; then
        echo "ERROR $2: the mutation failed (see $out/$2.mutate.log)"
        return 1
    fi
}

status() {
    awk -v check="$2" '$1 == check {print $2}' "$out/$1.verdicts"
}

# reference, copy, intended check, other checks that must fail with it:
# the copy must fail them and keep every other verdict of the reference.
# Where the reference fails the intended check already, the copy shows
# nothing new, and the test is reported as weak.
judge() {
    local reference=$1 copy=$2 check=$3
    shift 3
    for check_name in "$check" "$@"; do
        if [ "$(status "$copy" "$check_name")" != FAIL ]; then
            echo "MISSED $copy: $check_name did not fail"
            return 1
        fi
    done
    local pattern
    pattern="^($(echo "$check" "$@" | tr ' ' '|')) "
    local changed
    changed=$(diff <(grep -Ev "$pattern" "$out/$reference.verdicts") <(grep -Ev "$pattern" "$out/$copy.verdicts") \
        | grep '^[<>]' | tr '\n' ' ' || true)
    if [ -n "$changed" ]; then
        echo "UNCLEAN $copy: other verdicts changed: $changed"
        return 1
    fi
    if [ "$(status "$reference" "$check")" != PASS ]; then
        echo "WEAK $copy: $check FAIL, but it fails on $reference as well"
        weak="$weak $copy"
    else
        echo "ok $copy: $check FAIL, other verdicts as on $reference"
    fi
    grep -E "^FAIL +$check " "$out/$copy.txt" | sed 's/^/    /'
}

negative() {
    local script=$1 base_name=$2 base=$3 mutation=$4
    shift 4
    if make_copy "$mutation" "$mutation" "$base" && run_check "$script" "$out/$mutation.odb" "$mutation"; then
        judge "$base_name" "$mutation" "$@" || failed=1
    else
        failed=1
    fi
}

# final checks
if [ -z "$final_base" ]; then
    echo "ERROR no database for the final checks"
    failed=1
elif run_check check_final.tcl "$final_base" final_base; then
    echo "final checks on $final_base"
    sed 's/^/    /' "$out/final_base.txt"

    # Utilization is shown against a copy padded to 56%, so that the test
    # holds whether or not the reference meets the target.
    if make_copy utilization_control utilization_control "$final_base" \
        && run_check check_final.tcl "$out/utilization_control.odb" utilization_control; then
        if [ "$(status utilization_control utilization)" = PASS ]; then
            echo "ok utilization_control: utilization PASS"
            grep -E "^PASS +utilization " "$out/utilization_control.txt" | sed 's/^/    /'
        else
            echo "MISSED utilization_control: utilization did not pass at 56%"
            failed=1
        fi
        negative check_final.tcl utilization_control "$final_base" utilization utilization
    else
        failed=1
    fi

    negative check_final.tcl final_base "$final_base" outline outline
    negative check_final.tcl final_base "$final_base" pin_sides pin_sides
    negative check_final.tcl final_base "$final_base" slvt_share slvt_share
    negative check_final.tcl final_base "$final_base" scan scan
    negative check_final.tcl final_base "$final_base" layers layers
    negative check_final.tcl final_base "$final_base" bit_slices bit_slices
else
    failed=1
fi

# clock checks
# A copy is newer than the sign-off parasitics, so the clock check would
# estimate its wires while it reads the SPEF for the reference, and every
# arrival would move between the two (about 35 ps at SS in release 2.0).
# Both therefore read the SPEF when it is newer than the reference.
spef_dir=$root/build/signoff/srsa/parasitics
if [ -z "${SPEF_SLOW:-}" ] && [ -n "$clock_base" ] && [ -f "$spef_dir/SS.spef" ] && [ -f "$spef_dir/FF.spef" ] \
    && [ "$spef_dir/SS.spef" -nt "$clock_base" ] && [ "$spef_dir/FF.spef" -nt "$clock_base" ]; then
    export SPEF_SLOW=$spef_dir/SS.spef SPEF_FAST=$spef_dir/FF.spef
fi
if [ -z "$clock_base" ]; then
    echo "ERROR no clock tree database for the clock checks"
    failed=1
elif run_check check_clocks.tcl "$clock_base" clock_base; then
    echo "clock checks on $clock_base"
    grep -E '^(PASS|FAIL) ' "$out/clock_base.txt" | sed 's/^/    /'

    # An open SRAM clock has no figure, which fails the SRAM lead as well.
    negative check_clocks.tcl clock_base "$clock_base" sram_open arrivals sram_clock
    negative check_clocks.tcl clock_base "$clock_base" sram_clock sram_clock
    negative check_clocks.tcl clock_base "$clock_base" clk_skew clk_skew
else
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "NEGATIVE TESTS FAIL"
    exit 1
fi
if [ -n "$weak" ]; then
    echo "NEGATIVE TESTS PASS, weak where the reference fails already:$weak"
else
    echo "NEGATIVE TESTS PASS"
fi
