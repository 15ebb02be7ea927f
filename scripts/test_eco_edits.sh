#!/bin/sh
# The ECO stage must accept an empty or valid edits file and refuse a missing
# file or a line that it cannot parse. With ECO_TEST_WORK naming a copy of a routed layout
# work folder, it must also refuse an edit on an instance that is not there.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

parse() {
    status=0
    ECO_PARSE_ONLY=1 ECO_EDITS="$1" tclsh flow/eco.tcl > "$work/out.txt" 2>&1 || status=$?
}

expect() {
    if { [ "$1" = pass ] && [ "$status" -eq 0 ]; } || { [ "$1" = fail ] && [ "$status" -ne 0 ]; }; then
        if grep -q "$2" "$work/out.txt"; then
            echo "PASS: $3"
            passed=$((passed + 1))
            return
        fi
    fi
    cat "$work/out.txt"
    echo "FAIL: $3 (status $status)"
    failed=$((failed + 1))
}

parse tests/cases/eco/no_edits.txt
expect pass "edits parsed 0" "empty edits file"

parse "$work/absent.txt"
expect fail "absent.txt is missing" "missing edits file"

cat > "$work/good.txt" <<'EDITS'
# one of each kind
remove_buffer rebuffer100
resize _39095_ sg13g2_nand2b_2

insert_buffer net15584 sg13g2_buf_2 eco_buffer
connect u_window.ent_data[0]$_DFF_P_ SCE net15584
  disconnect _39096_ A
EDITS
parse "$work/good.txt"
expect pass "edits parsed 5" "one edit of each kind"

printf 'resize _39095_ sg13g2_nand2b_2\nswap _39095_ sg13g2_nand2b_2\n' > "$work/verb.txt"
parse "$work/verb.txt"
expect fail "verb.txt:2: cannot parse" "unknown edit"

printf 'resize _39095_\n' > "$work/short.txt"
parse "$work/short.txt"
expect fail "short.txt:1: cannot parse" "missing cell"

printf 'disconnect _39096_ A extra\n' > "$work/long.txt"
parse "$work/long.txt"
expect fail "long.txt:1: cannot parse" "extra word"

if [ -n "${ECO_TEST_WORK:-}" ]; then
    printf 'resize no_such_cell sg13g2_buf_2\n' > "$work/missing.txt"
    status=0
    ${MAKE:-make} --no-print-directory layout-eco LAYOUT_WORK="$ECO_TEST_WORK" ECO_EDITS="$work/missing.txt" \
        > "$work/out.txt" 2>&1 || status=$?
    expect fail "no instance no_such_cell" "edit on a missing instance"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
