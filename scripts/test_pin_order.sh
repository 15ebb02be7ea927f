#!/bin/sh
# The pin order must match its reference on the small DEF and reject bad pins.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
cases="$here/../tests/cases/scripts"
def="$cases/pin_order_small.def"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
    status=0
    python3 "$here/pin_order.py" "$1" "$2" ${3:+"$3"} > "$work/run.log" 2>&1 || status=$?
}

fail() {
    cat "$work/run.log"
    echo "FAIL: $1"
    exit 1
}

# Edit a copy of the small DEF, and make sure the edit took
variant() {
    mkdir -p "$work/$1"
    sed -E "$2" "$def" > "$work/$1/pin_order_small.def"
    if cmp -s "$def" "$work/$1/pin_order_small.def"; then
        echo "FAIL: the edit for $1 changed nothing"
        exit 1
    fi
}

# Reference output
run "$def" "$work/small.txt" "$work/small.csv"
[ "$status" -eq 0 ] || fail "the small DEF ended with $status, not 0"
diff -u "$cases/pin_order_small.txt" "$work/small.txt" || fail "text output differs from the reference"
diff -u "$cases/pin_order_small.csv" "$work/small.csv" || fail "CSV output differs from the reference"
grep -q '^  VDD  POWER .* 4\.000 \{6\}3  40\.000  40\.000 ' "$work/small.txt" ||
    fail "VDD is not read as 3 straps of 4 um at a pitch of 40 um"
echo "PASS: the small DEF gives the reference pin order"

# Same DEF from another folder
mkdir -p "$work/copy"
cp "$def" "$work/copy/"
run "$work/copy/pin_order_small.def" "$work/again.txt"
cmp -s "$work/small.txt" "$work/again.txt" || fail "a second run from another folder gives another file"
echo "PASS: a second run gives the same file"

# Pin moved to the wrong side
variant wrong_side 's/FIXED \( 199500 28980 \)/FIXED ( 500 28980 )/'
run "$work/wrong_side/pin_order_small.def" "$work/wrong_side.txt"
[ "$status" -eq 1 ] || fail "valve_valid on the west edge ended with $status, not 1"
[ -s "$work/wrong_side.txt" ] || fail "no pin order written for a pin on the wrong side"
grep -q '^  valve_valid  west  east$' "$work/wrong_side.txt" || fail "valve_valid is not listed off its side"
grep -q '^Side check FAILED: 1 pin(s) off their side' "$work/wrong_side.txt" || fail "no failed side check"
grep 'FAILED' "$work/run.log"
echo "PASS: a pin on the wrong side fails the check"

# Scan pin outside the west quarter of the south edge
variant scan_east 's/FIXED \( 22560 500 \)/FIXED ( 160080 500 )/'
run "$work/scan_east/pin_order_small.def" "$work/scan_east.txt"
[ "$status" -eq 1 ] || fail "scan_out[0] in the south-east ended with $status, not 1"
grep -q '^  scan_out\[0\]  south  south, west quarter$' "$work/scan_east.txt" ||
    fail "scan_out[0] is not listed off its side"
echo "PASS: a scan pin away from the south-west corner fails the check"

# The released pins held to derivative B's sides
status=0
python3 "$here/pin_order.py" "$def" "$work/sides_b.txt" --sides derivative-b > "$work/run.log" 2>&1 || status=$?
[ "$status" -eq 1 ] || fail "the released pins under B's sides ended with $status, not 1"
grep -q '^  up_valid        west   south$' "$work/sides_b.txt" || fail "up_valid is not listed off B's south side"
grep -q '^  raw_out\[0\]      east   north$' "$work/sides_b.txt" || fail "raw_out[0] is not listed off B's north side"
echo "PASS: the released pins fail derivative B's sides"

# Pin without a placement
variant unplaced '/- clk /,/;/ s/\+ FIXED \( [0-9]+ [0-9]+ \) N ;/;/'
run "$work/unplaced/pin_order_small.def" "$work/unplaced.txt"
[ "$status" -eq 2 ] || fail "an unplaced clk ended with $status, not 2"
grep -q 'pin clk (line [0-9]*) has no placement' "$work/run.log" || fail "no message on the unplaced pin"
[ ! -e "$work/unplaced.txt" ] || fail "a pin order was written despite the unplaced pin"
grep 'no placement' "$work/run.log"
echo "PASS: an unplaced pin is an error"

# Pin inside the die, off every edge
variant inside 's/FIXED \( 500 60000 \)/FIXED ( 5000 60000 )/'
run "$work/inside/pin_order_small.def" "$work/inside.txt"
[ "$status" -eq 2 ] || fail "raw_in[0] inside the die ended with $status, not 2"
grep -q 'pin raw_in\[0\] (line [0-9]*) is on no edge' "$work/run.log" || fail "no message on the inner pin"
echo "PASS: a pin on no edge is an error"

# Pin on two layers
variant two_layers '/- lo_valid /,/;/ s/^( *)\+ PORT$/&\n\1  + LAYER Metal2 ( -100 -100 ) ( 100 100 )/'
run "$work/two_layers/pin_order_small.def" "$work/two_layers.txt"
[ "$status" -eq 2 ] || fail "lo_valid on two layers ended with $status, not 2"
grep -q 'pin lo_valid (line [0-9]*) lies on 2 layers (Metal2, Metal3)' "$work/run.log" ||
    fail "no message on the pin on two layers"
echo "PASS: a pin on two layers is an error"

# Straps out of pitch
variant uneven 's/\( 38000 -60000 \) \( 42000 60000 \)/( 48000 -60000 ) ( 52000 60000 )/'
run "$work/uneven/pin_order_small.def" "$work/uneven.txt"
[ "$status" -eq 0 ] || fail "uneven straps ended with $status, not 0"
grep -q '^  VDD  POWER .*  uneven  40\.000 ' "$work/uneven.txt" || fail "a pitch is given for uneven straps"
grep -q 'not evenly pitched: gaps 40\.000 (1x), 50\.000 (1x) um, centres at x 40\.000, 80\.000, 130\.000 um' \
    "$work/uneven.txt" || fail "the uneven straps are not described"
echo "PASS: straps out of pitch are reported as uneven"
