#!/bin/bash
# Reads the hand-off views as the top level does: the LEF in OpenROAD
# against the plan, each Liberty model in OpenSTA against the block's own
# timing at its corner, and the slice placement script from a folder of its
# own on the final database.
#
#   read_views.sh [--only lef|liberty|slices] [--timing FOLDER] VIEWS BUILD [OUT]
#
# VIEWS is the views folder, BUILD the flow's build folder with the final
# database, its SPEF and the flow's slice sites. --timing takes the block's
# timing from an earlier reading's folder instead of timing it again.
set -u
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
openroad="openroad -no_init -exit -threads 4"
only=""
timing=""
while [ $# -gt 0 ]; do
    case $1 in
        --only) only=$2; shift 2 ;;
        --timing) timing=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "usage: read_views.sh [--only lef|liberty|slices|scan] [--timing FOLDER] VIEWS BUILD [OUT]"
    exit 2
fi
if [ ! -d "$1" ] || [ ! -d "$2" ]; then
    echo "ERROR no views folder $1 or build folder $2"
    echo "VIEWS READ FAIL"
    exit 1
fi
views=$(cd "$1" && pwd)
build=$(cd "$2" && pwd)
out=${3:-$root/build/read-views}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# log, expected verdicts: prints the step's verdicts and detail lines, and a
# FAIL for each verdict that the step did not give.
verdicts() {
    local log=$1 name
    grep -E '^(PASS|FAIL|ERROR|Error) |^Error|^      ' "$log"
    for name in $2; do
        if ! grep -qE "^(PASS|FAIL) +$name " "$log"; then
            echo "FAIL  $name did not run (see $log)"
            failed=1
        fi
    done
    if grep -qE '^(FAIL|ERROR) |^Error' "$log"; then
        failed=1
    fi
}

# LEF against the plan
if [ -z "$only" ] || [ "$only" = lef ]; then
    VIEW_LEF=$views/srsa.lef FINAL_DB=$build/17_final.odb FLOW_BUILD=$build \
        $openroad "$root/tests/views/read_lef.tcl" > "$out/lef.log" 2>&1
    verdicts "$out/lef.log" "lef_size lef_pins lef_obstructions lef_supplies"
fi

# Liberty against the block's timing at each corner
if [ -z "$only" ] || [ "$only" = liberty ]; then
    supplies=$(awk '$1 == "PIN" {pin = $2} $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") {print pin}' \
        "$views/srsa.lef" 2>/dev/null | tr '\n' ' ')
    for corner in ss ff; do
        tag=$(echo $corner | tr a-z A-Z)
        table=${timing:-$out}/block_$corner.tsv
        if [ -z "$timing" ]; then
            FINAL_DB=$build/17_final.odb FINAL_SPEF=$build/17_final.spef VIEW_SDC=$views/srsa_func.sdc CORNER=$tag \
                BLOCK_TIMING=$table $openroad "$root/tests/views/time_block.tcl" > "$out/block_$corner.log" 2>&1
        fi
        LIBERTY=$views/srsa_$corner.lib NETLIST=$views/srsa.v VIEW_SDC=$views/srsa_func.sdc BLOCK_TIMING=$table \
            SUPPLY_PINS="$supplies" CORNER=$corner WORK=$out \
            sta -no_splash -exit "$root/tests/views/read_liberty.tcl" > "$out/liberty_$corner.log" 2>&1
        [ -s "$table" ] || echo "ERROR no block timing at $tag in $table" >> "$out/liberty_$corner.log"
        verdicts "$out/liberty_$corner.log" \
            "${corner}_read ${corner}_ports ${corner}_setup ${corner}_hold ${corner}_outputs ${corner}_untimed"
    done
fi

# The slice placement script runs in a folder that holds only itself and
# the database it names, with none of the flow's settings in reach.
if [ -z "$only" ] || [ "$only" = slices ]; then
    scratch=$out/slices
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp "$views/slice_place.tcl" "$scratch/"
    ln -s "$build/17_final.odb" "$scratch/srsa.odb"
    (cd "$scratch" && env -u FLOW_BUILD -u FLOW_HOME SLICE_DB=srsa.odb $openroad slice_place.tcl > run.log 2>&1)
    expected=$build/slice_sites.tsv
    written=$scratch/slice_sites.tsv
    if [ ! -s "$expected" ]; then
        echo "FAIL  slice_script      no flow slice sites at $expected"
        failed=1
    elif [ ! -s "$written" ]; then
        echo "FAIL  slice_script      wrote no slice sites (see $scratch/run.log)"
        failed=1
    else
        sites=$(($(wc -l < "$expected") - 1))
        moved=$(diff <(sort "$expected") <(sort "$written") | grep -c '^<' || true)
        added=$(diff <(sort "$expected") <(sort "$written") | grep -c '^>' || true)
        first=$(diff <(sort "$expected") <(sort "$written") | grep -m 1 '^<' | cut -f1 | sed 's/^< //')
        if [ "$moved" -eq 0 ] && [ "$added" -eq 0 ]; then
            echo "PASS  slice_script      $sites slice sites of the flow reproduced from its own folder on a fresh read of the final database"
        else
            echo "FAIL  slice_script      $moved of $sites flow slice sites not reproduced (first ${first:-none}), $added rows written that the flow has not"
            failed=1
        fi
    fi
fi

# scan chain table against the netlist view
if [ -z "$only" ] || [ "$only" = scan ]; then
    python3 "$root/tests/views/read_scan.py" "$views/srsa_scan.tsv" "$views/srsa.v" > "$out/scan.log" 2>&1
    verdicts "$out/scan.log" "scan_ports scan_order"
fi

if [ $failed -ne 0 ]; then
    echo "VIEWS READ FAIL"
    exit 1
fi
echo "VIEWS READ PASS"
