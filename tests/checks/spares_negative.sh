#!/bin/bash
# Negative tests of flow/check_spares.tcl: each bad copy of the database
# must fail its check and keep every other verdict of the reference.
# SPARES_BASE_DB names the database, the final one by default. With
# SPARES_FIELD=synthetic a field like the spare stage's is first added to a
# copy, for a database from before the spare stage.
set -u
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SPARES_NEGATIVE_OUT:-$root/build/spares-negative}
base=${SPARES_BASE_DB:-$root/build/flow/17_final.odb}
openroad="openroad -no_init -exit -threads 4"
mutate=$root/tests/checks/mutate.tcl
names="complete delay_cells logic_area register_reach ring_reach spare_area spare_ties spares unit_reach"

rm -rf "$out"
mkdir -p "$out"
failed=0
weak=""

if [ ! -f "$base" ]; then
    echo "ERROR no database at $base"
    exit 1
fi

# copy, mutation, source
make_copy() {
    if ! MUTATION=$2 SOURCE_DB=$3 TARGET_DB=$out/$1.odb $openroad -log "$out/$1.mutate.log" "$mutate" > /dev/null 2>&1 \
        || [ ! -f "$out/$1.odb" ]; then
        echo "ERROR $1: the mutation failed (see $out/$1.mutate.log)"
        return 1
    fi
}

# name, database: the verdicts land in $out/name.verdicts. A check that
# leaves no report, or not every verdict, has crashed.
run_check() {
    local report=$out/$1.txt
    CHECK_DB=$2 CHECK_REPORT=$report $openroad -log "$out/$1.log" "$root/flow/check_spares.tcl" > /dev/null 2>&1
    if [ ! -s "$report" ]; then
        echo "ERROR $1: check_spares.tcl wrote no report (see $out/$1.log)"
        return 1
    fi
    grep -E '^(PASS|FAIL) ' "$report" | awk '{print $2, $1}' | sort > "$out/$1.verdicts"
    if [ "$(awk '{print $1}' "$out/$1.verdicts" | tr '\n' ' ' | sed 's/ $//')" != "$names" ]; then
        echo "ERROR $1: check_spares.tcl did not give exactly the verdicts $names"
        return 1
    fi
}

status() {
    awk -v check="$2" '$1 == check {print $2}' "$out/$1.verdicts"
}

reference=$base
if [ "${SPARES_FIELD:-}" = synthetic ]; then
    make_copy field spare_field "$base" || exit 1
    reference=$out/field.odb
fi
run_check reference "$reference" || exit 1
echo "spare checks on $reference"
grep -E '^(PASS|FAIL) ' "$out/reference.txt" | sed 's/^/    /'

# mutation, checks that must fail, then after a bar the checks that may
# fail with them: a cluster without its flop no longer counts for the
# register and ring distances.
while IFS='|' read -r mutation must may; do
    mutation=$(echo $mutation)
    if ! make_copy "$mutation" "$mutation" "$reference" || ! run_check "$mutation" "$out/$mutation.odb"; then
        failed=1
        continue
    fi
    missed=""
    for check in $must; do
        [ "$(status "$mutation" "$check")" = FAIL ] || missed="$missed $check"
    done
    pattern="^($(echo $must $may | tr ' ' '|')) "
    changed=$(diff <(grep -Ev "$pattern" "$out/reference.verdicts") <(grep -Ev "$pattern" "$out/$mutation.verdicts") \
        | grep '^[<>]' | tr '\n' ' ' || true)
    if [ -n "$missed" ]; then
        echo "MISSED $mutation: did not fail$missed"
        failed=1
    elif [ -n "$changed" ]; then
        echo "UNCLEAN $mutation: other verdicts changed: $changed"
        failed=1
    else
        weak_here=""
        for check in $must; do
            [ "$(status reference "$check")" = PASS ] || weak_here="$weak_here $check"
        done
        if [ -n "$weak_here" ]; then
            echo "WEAK $mutation: FAIL, but the reference fails$weak_here as well"
            weak="$weak $mutation"
        else
            echo "ok $mutation: $(echo $must | sed "s/ /, /g") FAIL, other verdicts as on the reference"
        fi
    fi
    for check in $must $may; do
        grep -E "^FAIL +$check " "$out/$mutation.txt" | cut -c1-220 | sed 's/^/    /'
    done
done <<'CASES'
spares_removed | spares spare_ties spare_area complete delay_cells register_reach unit_reach ring_reach |
spare_name     | spares |
spare_ties     | spare_ties |
spare_area     | spare_area |
logic_area     | logic_area | spare_area
spare_flop     | complete | register_reach unit_reach ring_reach
spare_delay    | delay_cells |
spare_ring_delay | delay_cells ring_reach |
spare_far      | register_reach | unit_reach
spare_unit_far | unit_reach | register_reach ring_reach
CASES

if [ $failed -ne 0 ]; then
    echo "NEGATIVE TESTS FAIL"
    exit 1
fi
if [ -n "$weak" ]; then
    echo "NEGATIVE TESTS PASS, weak where the reference fails already:$weak"
else
    echo "NEGATIVE TESTS PASS"
fi
