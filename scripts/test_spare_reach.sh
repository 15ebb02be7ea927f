#!/bin/sh
# Spare reach on small layouts: the worst distances of a hand-checked group,
# used spares taken as logic, the grid index against a full search, and every
# input that must fail.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/spare_reach
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_reach() {
    status=0
    python3 scripts/spare_reach.py "$@" > "$work/out.txt" 2> "$work/err.txt" || status=$?
}

expect() {
    # expected status, pattern, file, label
    if [ "$status" -eq "$1" ] && grep -q -- "$2" "$work/$3"; then
        echo "PASS: $4"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $4 (status $status)"
        failed=$((failed + 1))
    fi
}

# One group of the nine kinds in a row, 10 um apart, and three logic cells
# around it. The tie, fill, decap and macro lie farther out and must not count.
run_reach "$cases/group.def" --limit 250
expect 0 '^PASS$' out.txt "the group is within 250 um"
for row in 'sg13g2_nand2_1 *1 *0 *200.0  logic_b$' 'sg13g2_inv_1 *1 *0 *180.0  logic_b$' \
    'sg13g2_o21ai_1 *1 *0 *200.0  logic_c$' 'sg13g2_dfrbp_1 *1 *0 *240.0  logic_c$' \
    '^spares 9, 9 free and 0 used; logic cells 3 ' '^Cells beyond 250 um of a free spare: 0 cells'; do
    expect 0 "$row" out.txt "row: $row"
done

run_reach "$cases/group.def" --limit 200
expect 1 'sg13g2_xor2_1: logic_c is 220.0 um from the nearest free spare' err.txt "a kind beyond the limit fails"
expect 1 '^  sg13g2_xor2_1 *1  logic_c 220.0$' out.txt "the cells beyond the limit are listed"
expect 1 '^FAIL$' out.txt "the verdict is FAIL"
if grep -q 'sg13g2_o21ai_1:' "$work/err.txt"; then
    echo "FAIL: a kind exactly at the limit is reported"
    failed=$((failed + 1))
else
    echo "PASS: a kind exactly at the limit passes"
    passed=$((passed + 1))
fi

# Spares removed
grep -v ' - spare_' "$cases/group.def" | sed 's/^COMPONENTS 16 ;$/COMPONENTS 7 ;/' > "$work/no_spares.def"
run_reach "$work/no_spares.def" --limit 1000
expect 1 'sg13g2_nand2_1: no free spare' err.txt "a layout without spares fails"
expect 1 'sg13g2_dfrbp_1: no free spare' err.txt "every kind is reported missing"

# One kind missing
grep -v ' - spare_g000_mux2_0 ' "$cases/group.def" | sed 's/^COMPONENTS 16 ;$/COMPONENTS 15 ;/' > "$work/no_mux.def"
run_reach "$work/no_mux.def" --limit 1000
expect 1 'sg13g2_mux2_1: no free spare' err.txt "a missing kind fails"

# Used spares, after the list
#
# Of three nand2 spares one is wired to logic_a, so the reach is measured from
# logic_a and from that spare to the two free ones, 100 and 240 um.
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$cases/used.csv"
expect 0 '^PASS$' out.txt "the used spare passes with the list"
expect 0 'sg13g2_nand2_1 *2 *1 *240.0  spare_g000_nand2_0$' out.txt "the used spare counts as logic"
expect 0 '^spares 3, 2 free and 1 used; logic cells 2 ' out.txt "row: spares free and used"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 200 --used-spares "$cases/used.csv" \
    --beyond "$work/beyond.csv"
expect 1 '^Cells beyond 200 um of a free spare: 1 cells, 1 cell and kind pairs$' out.txt "a used spare out of reach is counted"
if grep -qx 'sg13g2_nand2_1,240.0,spare_g000_nand2_0' "$work/beyond.csv"; then
    echo "PASS: the used spare is in the list of cells beyond the limit"
    passed=$((passed + 1))
else
    cat "$work/beyond.csv"
    echo "FAIL: the used spare is not in the list of cells beyond the limit"
    failed=$((failed + 1))
fi
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250
expect 1 'spare_g000_nand2_0 is wired into the logic but not in the used-spare list' err.txt \
    "a used spare fails without the list"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$cases/used_missing.csv"
expect 1 'spare_g000_nand2_0 is wired into the logic but not in the used-spare list' err.txt \
    "a list that leaves out a used spare fails"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$cases/used_extra.csv"
expect 1 'spare_g001_nand2_0 is listed as used (spare_loop (nand2)) but is not wired into the logic' err.txt \
    "a list that names a free spare fails"
sed 's/^spare_g000_nand2_0,loop (nand2)/spare_g000_nand2_0,loop (nor2)/' "$cases/used.csv" > "$work/kind.csv"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$work/kind.csv"
expect 1 "spare_g000_nand2_0 is a nand2 spare, listed as 'loop (nor2)'" err.txt "a list entry of another kind fails"
sed 's/^spare_g000_nand2_0,/spare_g009_nand2_0,/' "$cases/used.csv" > "$work/absent.csv"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$work/absent.csv"
expect 1 'spare_g009_nand2_0 is listed as used but the layout has no such spare' err.txt "a listed spare missing from the layout fails"
run_reach "$cases/used.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$work/no_such.csv"
expect 2 'used-spare list: .*No such file' err.txt "a missing list is refused"

# A spare of a kind that is not listed
sed 's/- logic_a sg13g2_nand2_1 /- spare_g001_nand3_0 sg13g2_nand3_1 /' "$cases/group.def" > "$work/odd_kind.def"
run_reach "$work/odd_kind.def" --limit 1000
expect 1 'sg13g2_nand3_1: 1 spares of a kind not listed' err.txt "a spare of another kind fails"

# Inputs that cannot be read
run_reach "$cases/bad_component.def" --limit 250
expect 2 'bad_component.def:18: cannot parse' err.txt "an unparsable component is refused"
sed 's/^COMPONENTS 16 ;$/COMPONENTS 17 ;/' "$cases/group.def" > "$work/count.def"
run_reach "$work/count.def" --limit 250
expect 2 'COMPONENTS declares 17, 16 found' err.txt "a wrong component count is refused"
sed 's/- spare_g000_inv_0 sg13g2_inv_1 + PLACED ( 119280 98110 ) N ;/- spare_g000_inv_0 sg13g2_inv_1 + UNPLACED ;/' \
    "$cases/group.def" > "$work/unplaced.def"
run_reach "$work/unplaced.def" --limit 250
expect 2 'component spare_g000_inv_0 is not placed' err.txt "an unplaced spare is refused"
run_reach "$work/no_such.def" --limit 250
expect 2 'No such file' err.txt "a missing DEF is refused"
sed '/^NETS /,/^END NETS/d' "$cases/used.def" > "$work/no_nets.def"
run_reach "$work/no_nets.def" --kinds sg13g2_nand2_1 --limit 250 --used-spares "$cases/used.csv"
expect 2 'no complete NETS section' err.txt "a DEF without nets is refused"

# Grid index against a full search, on 3,000 cells and 40 spares of each kind
python3 - "$work/random.def" "$work/expected.txt" <<'EOF'
import random
import sys

random.seed(7)
kinds = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
         "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_2", "sg13g2_dfrbp_1"]
widths = {"sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92, "sg13g2_inv_1": 1.44, "sg13g2_a21oi_1": 2.4,
          "sg13g2_o21ai_1": 2.4, "sg13g2_mux2_1": 4.8, "sg13g2_xor2_1": 3.84, "sg13g2_buf_2": 2.4,
          "sg13g2_dfrbp_1": 13.92}
cells = []
for index in range(3000):
    master = random.choice(kinds)
    cells.append((f"logic_{index}", master, random.randrange(0, 1500000, 480), random.randrange(0, 900000, 3780),
                  random.choice(["N", "FS"])))
for kind in kinds:
    for index in range(40):
        cells.append((f"spare_g{index:03d}_{kind[7:]}", kind, random.randrange(0, 1500000, 480),
                      random.randrange(0, 900000, 3780), "N"))
with open(sys.argv[1], "w") as stream:
    stream.write("VERSION 5.8 ;\nDESIGN random ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    stream.write(f"COMPONENTS {len(cells)} ;\n")
    for name, master, x, y, orient in cells:
        stream.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
    stream.write("END COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")

def centre(cell):
    return cell[2] / 1000 + widths[cell[1]] / 2, cell[3] / 1000 + 1.89

logic = [centre(cell) for cell in cells if cell[0].startswith("logic_")]
with open(sys.argv[2], "w") as stream:
    for kind in kinds:
        spares = [centre(cell) for cell in cells if cell[0].startswith("spare_") and cell[1] == kind]
        worst = max(min(abs(x - sx) + abs(y - sy) for sx, sy in spares) for x, y in logic)
        stream.write(f"{kind} {worst:.1f}\n")
EOF
run_reach "$work/random.def" --limit 10000
awk '/^sg13g2_/ { print $1, $4 }' "$work/out.txt" > "$work/measured.txt"
if [ "$status" -eq 0 ] && [ -s "$work/measured.txt" ] && cmp -s "$work/expected.txt" "$work/measured.txt"; then
    echo "PASS: the grid index finds the full search's worst distance for every kind"
    passed=$((passed + 1))
else
    diff "$work/expected.txt" "$work/measured.txt"
    echo "FAIL: the grid index differs from the full search (status $status)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
