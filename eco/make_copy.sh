#!/usr/bin/env bash
# Patched copy of the frozen sources for a functional ECO
# usage: make_copy.sh [--update] NAME DEST
#   NAME      the ECO, whose patches are eco/NAME_*.patch and whose own
#             cases are tests/cases/NAME_*
#   --update  write the generated NAME_* cases to tests/cases instead of
#             checking the committed ones against them
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
update=0
if [ "${1:-}" = "--update" ]; then
    update=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "usage: make_copy.sh [--update] NAME DEST" >&2
    exit 2
fi
eco=$1
shift

fail() {
    echo "make_copy: $*" >&2
    echo "ECO COPY FAIL" >&2
    exit 1
}

# The sign-off configuration names the copy by paths from the repository
# root, so the copy must lie inside it. Links are kept as they are, because
# build/ may be one.
dest=$(realpath -m -s "$1")
relative=$(realpath -m -s --relative-to="$root" "$dest")
case "$relative" in
    ..*|/*|.) fail "$1 is not inside $root" ;;
esac

export PYTHONDONTWRITEBYTECODE=1
export LC_ALL=C

# Frozen sources
rm -rf "$dest"
mkdir -p "$dest/rtl" "$dest/model" "$dest/tests/cases"
cp "$root"/rtl/*.v "$dest/rtl/"
cp -r "$root/tb" "$dest/tb"
find "$dest/tb" -name __pycache__ -prune -exec rm -rf {} +
cp "$root/model/srsa_model.py" "$dest/model/"
cp "$root/tests/gen_cases.py" "$dest/tests/"
for file in "$root"/tests/cases/*; do
    case "$(basename "$file")" in
        "$eco"_*) ;;
        *) cp "$file" "$dest/tests/cases/" ;;
    esac
done

# design.json with the sources, bench and model of the copy
python3 - "$root/design.json" "$dest/design.json" "$relative" <<'EOF'
import json
import sys

source, target, prefix = sys.argv[1:]
design = json.loads(open(source).read())


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{prefix}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
with open(target, "w") as handle:
    handle.write(json.dumps(design, indent=2) + "\n")
EOF

# ECO patches
# Fuzz is refused, so that a hunk never lands on lines it was not written for.
patches=("$root"/eco/"$eco"_*.patch)
[ -f "${patches[0]}" ] || fail "no eco/${eco}_*.patch"
for patch_file in "${patches[@]}"; do
    if ! (cd "$dest" && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet < "$patch_file"); then
        fail "$(basename "$patch_file") does not apply"
    fi
    echo "applied $(basename "$patch_file")"
done
leftovers=$(find "$dest" -name '*.rej' -o -name '*.orig')
[ -z "$leftovers" ] || fail "patch left $leftovers"

# Cases from the patched generator and model
if ! python3 "$dest/tests/gen_cases.py" --out "$dest/tests/cases" > "$dest/gen_cases.log" 2>&1; then
    tail -n 20 "$dest/gen_cases.log" >&2
    fail "the patched generator failed"
fi

# Only expected reports of the frozen cases may change
changed=0
for file in "$root"/tests/cases/*; do
    name=$(basename "$file")
    case "$name" in
        "$eco"_*|README.rst) continue ;;
    esac
    [ -f "$dest/tests/cases/$name" ] || fail "the patched generator no longer writes $name"
    if ! cmp -s "$file" "$dest/tests/cases/$name"; then
        case "$name" in
            *.expect) changed=$((changed + 1)) ;;
            *) fail "the patched generator changes $name" ;;
        esac
    fi
done
for file in "$dest"/tests/cases/*; do
    name=$(basename "$file")
    case "$name" in
        "$eco"_*) ;;
        *) [ -f "$root/tests/cases/$name" ] || fail "the patched generator writes $name, which is not a ${eco}_* case" ;;
    esac
done
echo "frozen cases: $changed expected report files changed by the patches"

# Committed cases of the ECO
generated=$(cd "$dest/tests/cases" && ls -1 "$eco"_* 2>/dev/null || true)
[ -n "$generated" ] || fail "the patched generator writes no ${eco}_* case"
if [ "$update" -eq 1 ]; then
    rm -f "$root"/tests/cases/"$eco"_*
    for name in $generated; do
        cp "$dest/tests/cases/$name" "$root/tests/cases/$name"
    done
    echo "wrote $(echo "$generated" | wc -l) ${eco}_* files to tests/cases"
fi
committed=$(cd "$root/tests/cases" && ls -1 "$eco"_* 2>/dev/null || true)
if [ "$generated" != "$committed" ]; then
    diff <(echo "$committed") <(echo "$generated") | sed 's/^/  /' >&2 || true
    fail "tests/cases holds other ${eco}_* files than the patched generator writes (< committed, > generated)"
fi
for name in $generated; do
    cmp -s "$root/tests/cases/$name" "$dest/tests/cases/$name" \
        || fail "tests/cases/$name differs from the patched generator's"
done
echo "${eco} cases: $(echo "$generated" | wc -l) files equal the patched generator's"
echo "ECO COPY PASS: $relative"
