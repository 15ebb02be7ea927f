#!/bin/sh
# The floorplan check must reject a layout whose calendar is turned R90.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.def [config.mk]" >&2
    exit 2
fi
placed=$1
config=${2:-flow/config.mk}
here=$(dirname "$0")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DEF orientation W is R90. Its bounding box has the size of E (R270), so the
# macro keeps its place and only its pins turn, toward the core edge.
sed -E 's/^( *- u_calendar[./]u_ram[./]u_macro [A-Za-z0-9_]+ .*\) )E ;$/\1W ;/' "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
    echo "FAIL: found no calendar placed E in $placed"
    exit 1
fi

status=0
python3 "$here/check_floorplan.py" "$work/turned.def" "$config" > "$work/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
    cat "$work/check.log"
    echo "FAIL: the check ended with $status on the turned calendar, not 1"
    exit 1
fi
if ! grep -q '^FAIL  u_calendar.* pins face west' "$work/check.log"; then
    cat "$work/check.log"
    echo "FAIL: the check did not name the calendar's pin edge"
    exit 1
fi
grep '^FAIL' "$work/check.log"
echo "PASS: the check rejects the calendar turned R90"
