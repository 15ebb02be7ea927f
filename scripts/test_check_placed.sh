#!/bin/sh
# The placed-design check must pass the placed DEF and reject a copy with one
# macro moved onto another, and a constraint file naming a missing port.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.def [constraints.sdc]" >&2
    exit 2
fi
placed=$(realpath "$1")
sdc=$(realpath "${2:-constraints/sitges_trp.sdc}")
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_check() {
    status=0
    make --no-print-directory -f tools/layout.mk layout-check-placed \
        CHECK_PLACED_DEF="$1" CHECK_PLACED_SDC="$2" CHECK_PLACED_LOG="$work/check.log" \
        > "$work/make.log" 2>&1 || status=$?
}

# Good input
run_check "$placed" "$sdc"
if [ "$status" -ne 0 ]; then
    grep '^FAIL' "$work/check.log" || tail -20 "$work/check.log"
    echo "FAIL: the check rejects the placed design itself (status $status)"
    exit 1
fi
echo "PASS: the placed design passes"

# Upper table's low macro moved onto the track table's low macro
track=$(sed -nE 's/^ *- u_track_table[./]u_ram_lo[./]u_macro [A-Za-z0-9_]+ \+ FIXED \( ([0-9]+ [0-9]+) \).*/\1/p' "$placed")
if [ -z "$track" ]; then
    echo "FAIL: found no fixed track table macro in $placed"
    exit 1
fi
sed -E "s/^( *- u_upper_table[./]u_ram_lo[./]u_macro [A-Za-z0-9_]+ \+ FIXED \( )[0-9]+ [0-9]+( \).*)$/\1$track\2/" \
    "$placed" > "$work/moved.def"
if cmp -s "$placed" "$work/moved.def"; then
    echo "FAIL: found no fixed upper table macro in $placed"
    exit 1
fi
run_check "$work/moved.def" "$sdc"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL  macros overlap nothing' "$work/check.log"; then
    grep -E '^(PASS|FAIL)' "$work/check.log" || tail -20 "$work/check.log"
    echo "FAIL: the check did not reject the moved macro (status $status)"
    exit 1
fi
grep '^FAIL' "$work/check.log"
echo "PASS: the check rejects a macro moved onto another"

# Constraint on a port that does not exist
cp "$sdc" "$work/missing_port.sdc"
echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> "$work/missing_port.sdc"
run_check "$placed" "$work/missing_port.sdc"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL  every constraint matches' "$work/check.log"; then
    grep -E '^(PASS|FAIL)' "$work/check.log" || tail -20 "$work/check.log"
    echo "FAIL: the check did not reject the missing port (status $status)"
    exit 1
fi
grep '^FAIL' "$work/check.log"
echo "PASS: the check rejects a constraint that matches nothing"
