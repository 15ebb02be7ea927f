#!/bin/sh
# The floorplan check must reject a calendar turned R90 and an outline that
# misses the starting utilization.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.def [config.mk] [synthesized.v]" >&2
    exit 2
fi
placed=$1
config=${2:-flow/config.mk}
netlist=${3:-build/synth/sitges_trp.v}
here=$(dirname "$0")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# expect_failure NAME DEF CONFIG PATTERN
expect_failure() {
    status=0
    python3 "$here/check_floorplan.py" "$2" "$3" "$netlist" > "$work/$1.log" 2>&1 || status=$?
    if [ "$status" -ne 1 ]; then
        cat "$work/$1.log"
        echo "FAIL: the check ended with $status on $1, not 1"
        exit 1
    fi
    if ! grep -q "$4" "$work/$1.log"; then
        cat "$work/$1.log"
        echo "FAIL: the check did not name the fault in $1"
        exit 1
    fi
    grep "$4" "$work/$1.log"
}

# Calendar turned R90
# DEF orientation W is R90. Its bounding box has the size of E (R270), so the
# macro keeps its place and only its pins turn, toward the core edge.
sed -E 's/^( *- u_calendar[./]u_ram[./]u_macro [A-Za-z0-9_]+ .*\) )E ;$/\1W ;/' "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
    echo "FAIL: found no calendar placed E in $placed"
    exit 1
fi
expect_failure turned "$work/turned.def" "$config" '^FAIL  u_calendar.* pins face west'
echo "PASS: the check rejects the calendar turned R90"

# Outline 10% wider and taller, about 45% starting utilization
awk '/^export (CORE|DIE)_AREA *=/ {
         split($0, part, "=")
         split(part[2], value, " ")
         printf "%s=", part[1]
         for (i = 1; i <= 4; i++) printf " %.2f", value[i] * 1.1
         printf "\n"
         next
     }
     { print }' "$config" > "$work/wide.mk"
if cmp -s "$config" "$work/wide.mk"; then
    echo "FAIL: found no CORE_AREA or DIE_AREA in $config"
    exit 1
fi
expect_failure wide "$placed" "$work/wide.mk" '^FAIL  starting utilization'
echo "PASS: the check rejects an outline that misses the starting utilization"
