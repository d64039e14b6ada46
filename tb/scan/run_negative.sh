#!/usr/bin/env bash
# The scan shift simulation must fail on a netlist with broken chains: in a
# copy, one SI of chain 5 is tied low and two neighbours of chain 9 swap
# their SI nets.
# usage: run_negative.sh [NETLIST] [CHAIN_TABLE]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/srsa_final.v}")
table=$(realpath -m "${2:-$root/build/flow/scan_chains.tsv}")
work=${SCAN_NEGATIVE_OUT:-$root/build/scan-dev/negative}
rm -rf "$work"
mkdir -p "$work"

if ! python3 - "$netlist" "$table" "$work/broken.v" <<'EOF'
import re
import sys

netlist_path, table_path, out_path = sys.argv[1:]
netlist = open(netlist_path).read()
chains = {}
for line in open(table_path).readlines()[1:]:
    chain, position, name, _ = line.rstrip("\n").split("\t")
    chains.setdefault(int(chain), {})[int(position)] = re.sub(r"\\(.)", r"\1", name)


def si_connection(name):
    instance = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", netlist, re.M | re.S)
    if not instance:
        sys.exit(f"{name} not found")
    pin = re.search(r"\.SI\((.*?)\)\s*[,)]", instance.group(0), re.S)
    return instance.start() + pin.start(1), instance.start() + pin.end(1)


# Replacements from the end of the file backwards keep the offsets valid.
tied = si_connection(chains[5][len(chains[5]) // 2])
first = si_connection(chains[9][100])
second = si_connection(chains[9][101])
edits = [(tied, "1'b0"), (first, netlist[second[0]:second[1]]), (second, netlist[first[0]:first[1]])]
for (start, end), text in sorted(edits, reverse=True):
    netlist = netlist[:start] + text + netlist[end:]
open(out_path, "w").write(netlist)
print(f"chain 5 position {len(chains[5]) // 2}: SI tied low; chain 9 positions 100 and 101: SI nets swapped")
EOF
then
    echo "NEGATIVE FAIL"
    exit 1
fi

"$root/tb/scan/run_scan.sh" "$work/broken.v" "$table" "$work/sim" > "$work/scan.out" 2>&1
status=$?
grep -E "^chain +(5|9) |^SCAN" "$work/scan.out"

failed=0
if [ "$status" -eq 0 ]; then
    echo "run_negative: the bench passed on broken chains"
    failed=1
fi
for chain in 5 9; do
    if ! grep -qE "^chain +$chain .* FAIL$" "$work/scan.out"; then
        echo "run_negative: chain $chain was not found broken"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "NEGATIVE FAIL"
    exit 1
fi
echo "NEGATIVE PASS"
