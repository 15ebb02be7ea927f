#!/usr/bin/env bash
# Hand-off GDS and SPEF copies on small layouts and extractions, and the XOR seen to fail
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS: $2"
    else
        failed=$((failed + 1))
        echo "FAIL: $2"
    fi
}

# command... ; leaves the status in $status and the output in $work/out.log
run() {
    status=0
    "$@" > "$work/out.log" 2>&1 || status=$?
}

# Small layouts: a cell placed twice under the top, wires and a label in the
# top, each variant with one change
PYTHONDONTWRITEBYTECODE=1 "$python" - "$work" <<'EOF' || { echo "FAIL: the small layouts could not be written"; exit 1; }
import sys
import time

import klayout.db as db

work = sys.argv[1]


def small(variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sitges_trp" if variant != "renamed" else "other_top")
    cell = layout.create_cell("inverter")
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    offset = 10 if variant == "cell_moved" else 0
    cell.shapes(metal1).insert(db.Box(offset, 0, 480 + offset, 3780))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(960, 0)))
    wire = db.Box(0, 1000, 20000, 1200)
    if variant == "wire_moved":
        wire = wire.moved(0, 5)
    top.shapes(metal2).insert(wire)
    if variant != "wire_missing":
        top.shapes(metal2).insert(db.Box(0, 3000, 20000, 3200))
    label = db.Text("up_valid", db.Trans(100, 1100))
    if variant == "label_moved":
        label = db.Text("up_valid", db.Trans(100, 1300))
    top.shapes(layout.layer(10, 25)).insert(label)
    if variant == "extra_layer":
        top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 100, 100))
    layout.write(f"{work}/{variant}.gds")


for variant in ("source", "cell_moved", "wire_moved", "wire_missing", "label_moved", "extra_layer",
                "renamed"):
    small(variant)
# The same layout again one second later, so only its timestamps differ
time.sleep(1.1)
layout = db.Layout()
layout.read(f"{work}/source.gds")
layout.write(f"{work}/later.gds")
EOF

# Copies without timestamps
run "$python" scripts/handoff_gds.py "$work/source.gds" "$work/copy.gds"
copy_status=$status
run "$python" scripts/handoff_gds.py "$work/later.gds" "$work/copy_later.gds"
! cmp -s "$work/source.gds" "$work/later.gds" && [ "$copy_status" -eq 0 ] && [ "$status" -eq 0 ] \
    && cmp -s "$work/copy.gds" "$work/copy_later.gds"
result $? "two writes of one layout that differ in their timestamps give the same copy"
run "$python" scripts/handoff_gds.py "$work/renamed.gds" "$work/copy_renamed.gds"
[ "$status" -ne 0 ] && [ ! -e "$work/copy_renamed.gds" ]
result $? "a layout whose top cell is not sitges_trp is refused and leaves no copy (status $status)"

# XOR of the copy, then of each changed layout, against the source
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/copy.gds"
[ "$status" -eq 0 ] && grep -q '^PASS gds xor: 3 layers' "$work/out.log" && ! grep -q '^FAIL' "$work/out.log"
result $? "the copy's XOR against its source is empty on every layer (status $status)"
for case in "cell_moved:layer 8/0" "wire_moved:layer 10/0" "wire_missing:layer 10/0" \
            "label_moved:layer 10/25: 2 labels" "extra_layer:layer 134/0"; do
    name=${case%%:*}
    expected=${case#*:}
    run "$python" scripts/gds_xor.py "$work/source.gds" "$work/$name.gds"
    [ "$status" -eq 1 ] && [ "$(grep -c '^FAIL layer' "$work/out.log")" -eq 1 ] \
        && grep -q "^FAIL $expected" "$work/out.log" && grep -q '^FAIL gds xor' "$work/out.log"
    result $? "$name fails '$expected' alone (status $status)"
    grep '^FAIL layer' "$work/out.log"
done
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/renamed.gds"
[ "$status" -eq 2 ] && grep -q '^ERROR gds xor: .*other_top' "$work/out.log"
result $? "another top cell is an error, not a pass (status $status)"
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/absent.gds"
[ "$status" -eq 2 ] && ! grep -q '^PASS' "$work/out.log"
result $? "a missing GDS is an error, not a pass (status $status)"

# Small extractions that differ in their date
spef() {
    printf '*SPEF "ieee 1481-1999"\n*DESIGN "sitges_trp"\n*DATE "%s"\n*VENDOR "Extractor"\n' "$1"
    printf '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n*1 n1\n\n'
    printf '*D_NET *1 %s\n*CONN\n*I u1:Y O\n*CAP\n1 *1 %s\n*END\n' "$2" "$2"
}
spef "05:37:09 Thursday December 24, 2026" 0.0125 > "$work/first.spef"
spef "06:09:41 Thursday December 24, 2026" 0.0125 > "$work/second.spef"
spef "05:37:09 Thursday December 24, 2026" 0.0126 > "$work/changed.spef"
grep -v '^\*DATE' "$work/first.spef" > "$work/undated.spef"

run python3 scripts/handoff_spef.py "$work/first.spef" "$work/first_copy.spef"
first_status=$status
run python3 scripts/handoff_spef.py "$work/second.spef" "$work/second_copy.spef"
[ "$first_status" -eq 0 ] && [ "$status" -eq 0 ] && cmp -s "$work/first_copy.spef" "$work/second_copy.spef" \
    && grep -qx '\*DATE ""' "$work/first_copy.spef" \
    && [ "$(diff "$work/first.spef" "$work/first_copy.spef" | grep -c '^[<>]')" -eq 2 ]
result $? "two extractions that differ in their date give the same copy, with a blank *DATE"
run python3 scripts/handoff_spef.py --check "$work/second.spef" "$work/first_copy.spef"
[ "$status" -eq 0 ] && grep -q '^PASS spef copy' "$work/out.log"
result $? "the copy passes against its source (status $status)"
run python3 scripts/handoff_spef.py --check "$work/changed.spef" "$work/first_copy.spef"
[ "$status" -eq 1 ] && grep -q '^FAIL spef copy: .*line 13 differs' "$work/out.log"
result $? "a copy against a source with one capacitance changed fails at that line (status $status)"
run python3 scripts/handoff_spef.py --check "$work/first.spef" "$work/second.spef"
[ "$status" -eq 1 ] && grep -q '^FAIL spef copy: .*not a blank \*DATE' "$work/out.log"
result $? "a copy that keeps a date fails (status $status)"
run python3 scripts/handoff_spef.py "$work/undated.spef" "$work/undated_copy.spef"
[ "$status" -eq 2 ] && grep -q '^ERROR handoff spef: .*0 \*DATE lines' "$work/out.log"
result $? "an extraction without a *DATE line is an error (status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
