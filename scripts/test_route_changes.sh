#!/bin/sh
# Routed nets compared on two small layouts: each kind of change found with
# its length and capacitance, and a layout or extraction that cannot be read
# refused, never skipped.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts/route_changes
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_changes() {
    status=0
    python3 scripts/route_changes.py "$@" > "$work/out.txt" 2> "$work/err.txt" || status=$?
}

expect_pass() {
    if [ "$status" -eq 0 ] && grep -q -- "$1" "$work/out.txt"; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $2 (status $status)"
        failed=$((failed + 1))
    fi
}

expect_absent() {
    if [ "$status" -eq 0 ] && ! grep -q -- "$1" "$work/out.txt"; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $2 (status $status)"
        failed=$((failed + 1))
    fi
}

expect_fail() {
    if [ "$status" -ne 0 ] && grep -q -- "$1" "$work/err.txt"; then
        cat "$work/err.txt"
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $2 (status $status)"
        failed=$((failed + 1))
    fi
}

pair="$cases/before.def $cases/after.def"
spefs="--spef-before $cases/before.spef --spef-after $cases/after.spef"

# Both layouts with their extractions; the second counts capacitance in units of 1.12 pF
run_changes $pair $spefs --coupled 1 --lef "$cases/vias.lef" --csv "$work/changes.csv"
expect_pass '^nets before 6, after 7, changed 3: 1 with other pins, 1 new, 0 removed, 1 with the same pins and other wires$' \
    "the summary counts each kind once"
expect_pass '^jog  *wires  *10.00  *10.96  *1  *1  *Metal2  *Metal2  *4.000  *4.480$' "a detour on the same pins"
expect_pass '^flop_q\[0\]  *pins  *6.00  *12.00  *1  *1  *Metal3  *Metal3  *5.000  *8.960$' "an escaped name with a new pin"
expect_pass '^eco_net  *new  *-  *5.00  *0  *2  *-  *Metal2  *-  *1.120$' "a new net runs on the upper layer of its via"
expect_pass '^keep  *coupled  *18.00  *18.00 .* 3.000  *4.480$' "the same wires with new neighbours"
expect_pass 'capacitance change over 1 fF: 1$' "the coupled count"
expect_absent '^data_in ' "an unchanged net is not listed"
expect_absent '^clk ' "an unchanged clock net with a taper and a via of the DEF is not listed"
if grep -q '^eco_net,new,Metal2,,5.000,,0$' "$work/changes.csv" && grep -q '^jog,wires,Metal2,10.000,10.960,0,0$' "$work/changes.csv"; then
    echo "PASS: the table has a row a net and layer"
    passed=$((passed + 1))
else
    cat "$work/changes.csv"
    echo "FAIL: the table has a row a net and layer"
    failed=$((failed + 1))
fi

# Layouts alone, and one kind of change
run_changes $pair
expect_pass '^net  *change  *um_before  *um_after  *vias_before  *vias_after  *layers_before  *layers_after$' \
    "without extractions there is no capacitance"
run_changes $pair --only wires
expect_pass '^jog  *wires ' "the detour alone"
expect_absent '^eco_net ' "no new net among the detours"

# A line that the net syntax does not hold
sed 's/^      NEW Metal2 ( 22480 20000 ) ( \* 25000 )$/&\n      + BOGUS 3/' "$cases/after.def" > "$work/option.def"
run_changes "$cases/before.def" "$work/option.def"
expect_fail "option.def:40: cannot parse: net option '+ BOGUS'" "an unknown net option is refused"
sed 's/^      NEW Metal2 ( 22000 20000 ) ( 22480 \* )$/      NEW Metal2 ( 22000 20000 ) ( 22480 * 5 9 )/' "$cases/after.def" > "$work/point.def"
run_changes "$cases/before.def" "$work/point.def"
expect_fail "point.def:38: cannot parse: a point of 4 values" "a point of four values is refused"
sed 's/^    - lonely ( u_inv Y ) + USE SIGNAL ;$/    lonely ( u_inv Y ) + USE SIGNAL ;/' "$cases/after.def" > "$work/start.def"
run_changes "$cases/before.def" "$work/start.def"
expect_fail "start.def:51: cannot parse: a net must start with '-'" "a net without its dash is refused"
sed 's/^      NEW Metal2 ( 22480 25000 ) ( 22000 \* )$/      NEW Metal2 ( 22480 25000 ) ( 22000 * ) Via9_XY ( 22000 26000 )/' \
    "$cases/after.def" > "$work/via.def"
run_changes "$cases/before.def" "$work/via.def"
expect_fail "via.def:40: cannot parse: via Via9_XY is followed by a wire, and its layers are unknown" \
    "a wire behind a via of unknown layers is refused"
sed 's/^      NEW Metal2 ( 22480 25000 ) ( 22000 \* )$/      NEW Metal2 ( 22480 25000 ) ( 22000 * ) Via9_XY/' \
    "$cases/after.def" > "$work/name.def"
run_changes "$cases/before.def" "$work/name.def" --lef "$cases/vias.lef"
expect_fail "name.def:40: cannot parse: 'Via9_XY' is no via of the DEF or the LEF files" \
    "a via that the LEF does not define is refused"

# Sections that do not add up
sed 's/^NETS 7 ;$/NETS 8 ;/' "$cases/after.def" > "$work/count.def"
run_changes "$cases/before.def" "$work/count.def"
expect_fail "count.def: NETS declares 8, 7 found" "a wrong net count is refused"
sed '/^END NETS$/,$d' "$cases/after.def" > "$work/cut.def"
run_changes "$cases/before.def" "$work/cut.def"
expect_fail "cut.def: NETS ends before END NETS" "a layout cut short is refused"
sed '/^NETS/,/^END NETS$/d' "$cases/after.def" > "$work/no_nets.def"
run_changes "$cases/before.def" "$work/no_nets.def"
expect_fail "no_nets.def: no NETS section" "a layout without nets is refused"

# Extractions that do not cover the changes
grep -v '^\*D_NET \*6 ' "$cases/after.spef" > "$work/short.spef"
run_changes $pair --spef-before "$cases/before.spef" --spef-after "$work/short.spef"
expect_fail "1 changed nets have no capacitance in the extraction, first eco_net" "a routed net without extraction is refused"
sed 's/^\*C_UNIT 1.12 PF$/*C_UNIT 1.12 MF/' "$cases/after.spef" > "$work/unit.spef"
run_changes $pair --spef-before "$cases/before.spef" --spef-after "$work/unit.spef"
expect_fail "unit.spef:12: cannot parse: \*C_UNIT 1.12 MF" "an unknown capacitance unit is refused"

# Files missing
run_changes "$cases/before.def" "$work/no_such.def"
expect_fail "No such file" "a missing layout is refused"
run_changes $pair --coupled 1
expect_fail "--coupled needs --spef-before and --spef-after" "coupling without extractions is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
