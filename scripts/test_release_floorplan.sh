#!/bin/sh
# The release floorplan check on a small DEF: equal passes; a moved pin,
# swapped pins, a moved or turned macro and another die fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
def="$here/../tests/cases/release_floorplan/small.def"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/release_floorplan.py" "$def" --reference "$work/release.json" --write "small release" > /dev/null
python3 "$here/release_floorplan.py" "$def" --reference "$work/release.json" > "$work/run.log" 2>&1 \
    || { cat "$work/run.log"; echo "FAIL: the release's own DEF"; exit 1; }
echo "PASS the release's own DEF"

expect_fail() {
    sed -E "$2" "$def" > "$work/changed.def"
    if cmp -s "$def" "$work/changed.def"; then
        echo "FAIL: the edit for '$1' changed nothing"
        exit 1
    fi
    if python3 "$here/release_floorplan.py" "$work/changed.def" --reference "$work/release.json" > "$work/run.log" 2>&1; then
        cat "$work/run.log"
        echo "FAIL: $1 passed"
        exit 1
    fi
    grep -q "$3" "$work/run.log" || { cat "$work/run.log"; echo "FAIL: $1 without '$3'"; exit 1; }
    echo "PASS $1 fails"
}

expect_fail "a moved pin" 's/PLACED \( 200000 50000 \)/PLACED ( 200000 52000 )/' "pin y:"
expect_fail "two pins swapped" 's/PLACED \( 0 30000 \)/PLACED ( 0 45000 )/' "pin order on the west edge"
expect_fail "a moved macro" 's/FIXED \( 20000 60000 \)/FIXED ( 21000 60000 )/' "macro u_b.u_macro"
expect_fail "a turned macro" 's/FIXED \( 20000 10000 \) N/FIXED ( 20000 10000 ) FN/' "macro u_a.u_macro"
expect_fail "another die" 's/\( 200000 100000 \)/( 200000 101000 )/' "die:"
