#!/usr/bin/env bash
# usage: limited_set_term.sh [WORK]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/formal/limited_set_term}
rm -rf "$work"
mkdir -p "$work"

prove() {
    local name=$1 term=$2
    mkdir -p "$work/$name"
    python3 "$root/tests/formal/limited_product.py" "$root/rtl/srsa_search.v" "$term" "$work/$name/product.v"
    cat > "$work/$name/product.sby" <<SBY
[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_verilog -formal product.v
prep -top srsa_search
setundef -undriven -anyseq
zinit -all

[files]
product.v
SBY
    (cd "$work/$name" && sby -f -d run product.sby > sby.log 2>&1) || true
    tail -n 1 "$work/$name/sby.log"
}

# Without fail the flag reports as the design's
status=0
result=$(prove fail_term "decide && !last_rank")
echo "fail term dropped: $result"
case "$result" in
    *"DONE (PASS"*) ;;
    *) status=1 ;;
esac

# Without decide the same proof must not pass, or it shows nothing
result=$(prove decide_term "fail && !last_rank")
echo "decide term dropped: $result"
case "$result" in
    *"DONE (PASS"*) status=1 ;;
esac

if [ $status -eq 0 ]; then
    echo "LIMITED SET TERM PASS"
else
    echo "LIMITED SET TERM FAIL"
fi
exit $status
