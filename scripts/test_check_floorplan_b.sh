#!/bin/sh
# The floorplan check must reject, on derivative B's placed layout, raw_in
# moved off the east end, a macro turned the wrong way, a die one site column
# over the locked area, the other arrangement named in the config and a fit
# flop in the bus lane.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: $0 PLACED.def [config_b.mk] [synthesized.v]" >&2
    exit 2
fi
placed=$1
config=${2:-flow/config_b.mk}
netlist=${3:-build/b/synth/sitges_trp.v}
here=$(dirname "$0")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Unchanged layout, for the faults it already has
python3 "$here/check_floorplan.py" "$placed" "$config" "$netlist" > "$work/unchanged.log" 2>&1 || true
if ! grep -q '^PASS  die area within the locked goal' "$work/unchanged.log"; then
    cat "$work/unchanged.log"
    echo "FAIL: the check does not take $config as derivative B's"
    exit 1
fi

# expect_failure NAME DEF CONFIG PATTERN
expect_failure() {
    if grep -q "$4" "$work/unchanged.log"; then
        grep "$4" "$work/unchanged.log"
        echo "FAIL: the unchanged layout already shows the fault of $1"
        exit 1
    fi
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

# raw_in 800 um west, off the east end of the south edge
awk '/^PINS / { pins = 1 }
     /^END PINS/ { pins = 0 }
     pins && /^ *- raw_in\[/ { bus = 1 }
     bus && match($0, /\+ (FIXED|PLACED) \( -?[0-9]+ /) {
         split(substr($0, RSTART, RLENGTH), part, " ")
         $0 = substr($0, 1, RSTART - 1) "+ " part[2] " ( " (part[4] - 800000) " " substr($0, RSTART + RLENGTH)
     }
     /;[ \t]*$/ { bus = 0 }
     { print }' "$placed" > "$work/moved.def"
if cmp -s "$placed" "$work/moved.def"; then
    echo "FAIL: found no raw_in pin in $placed"
    exit 1
fi
expect_failure moved "$work/moved.def" "$config" '^FAIL  raw_in in the bus lane'
echo "PASS: the check rejects raw_in off the east end"

# Upper table's lower macro upright, its pins away from its partner
sed -E 's/^( *- u_upper_table[./]u_ram_lo[./]u_macro [A-Za-z0-9_]+ .*\) )FS ;$/\1N ;/' "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
    echo "FAIL: found no u_upper_table u_ram_lo placed FS in $placed"
    exit 1
fi
expect_failure turned "$work/turned.def" "$config" '^FAIL  u_upper_table.u_ram_lo.* pins face north'
echo "PASS: the check rejects a macro turned the wrong way"

# Die one site column (0.48 um) wider, in the layout and its config alike
awk '/^DIEAREA / { $7 = $7 + 480 } { print }' "$placed" > "$work/wide.def"
awk '/^export DIE_AREA *=/ {
         split($0, part, "=")
         split(part[2], value, " ")
         printf "%s= %s %s %.2f %s\n", part[1], value[1], value[2], value[3] + 0.48, value[4]
         next
     }
     { print }' "$config" > "$work/wide.mk"
if cmp -s "$placed" "$work/wide.def" || cmp -s "$config" "$work/wide.mk"; then
    echo "FAIL: found no DIEAREA in $placed or no DIE_AREA in $config"
    exit 1
fi
expect_failure wide "$work/wide.def" "$work/wide.mk" '^FAIL  die area within the locked goal'
echo "PASS: the check rejects a die one site column over the locked area"

# The other arrangement named in the config
arrangement=${B_ARRANGEMENT:-$(sed -n 's/^export B_ARRANGEMENT *?= *//p' "$config")}
case $arrangement in
    stacked) other=rows ;;
    rows) other=stacked ;;
    *) echo "FAIL: $config names no arrangement"; exit 1 ;;
esac
sed -E "s/^export B_ARRANGEMENT *\\??= *.*/export B_ARRANGEMENT = $other/" "$config" > "$work/other.mk"
expect_failure other "$placed" "$work/other.mk" '^FAIL  u_lower_table.u_ram_lo.* pins face'
echo "PASS: the check rejects the $arrangement layout under the $other arrangement"

# One fit flop in the middle of the lane, half way up
lane_x=$(sed -n 's/^export B_LANE_WIDTH *?*= *//p' "$config")
awk -v lane="$lane_x" '/^DIEAREA / { x1 = $7; y1 = $8 }
     /^ *- u_fit[./]/ && !moved && / PLACED \( / {
         sub(/PLACED \( [0-9]+ [0-9]+ \)/, sprintf("PLACED ( %d %d )", x1 - 10080 - lane * 500, int(y1 / 2 / 3780) * 3780 + 11340))
         moved = 1 }
     { print }' "$placed" > "$work/lane.def"
if cmp -s "$placed" "$work/lane.def"; then
    echo "FAIL: found no placed fit flop in $placed"
    exit 1
fi
expect_failure lane "$work/lane.def" "$config" '^FAIL  bus lane holds only the bus'
echo "PASS: the check rejects a fit flop in the middle of the lane"
