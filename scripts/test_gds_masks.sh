#!/usr/bin/env bash
# Changed-mask comparison of a metal-only fix on small layouts, failing on each changed base layer
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
layers=${KIT_LAYERS:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp}
metal="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5"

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

if [ ! -s "$layers" ]; then
    echo "FAIL: no layer properties at $layers, nothing is tested"
    exit 1
fi

# Small layouts on the kit's layer numbers: a cell with its device layers
# placed twice under the top, routing and a label in the top, and a spare
# cell whose input the fix rewires on Metal2 and Via1
PYTHONDONTWRITEBYTECODE=1 "$python" - "$work" <<'EOF' || { echo "FAIL: the small layouts could not be written"; exit 1; }
import sys

import klayout.db as db

work = sys.argv[1]
ACTIV, GATPOLY, CONT, NWELL, PSD = (1, 0), (5, 0), (6, 0), (31, 0), (14, 0)
METAL1, VIA1, METAL2, METAL2_TEXT, TOPMETAL1 = (8, 0), (19, 0), (10, 0), (10, 25), (126, 0)


def small(variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sitges_trp")
    cell = layout.create_cell("inverter")

    def box(target, layer, *corners):
        target.shapes(layout.layer(*layer)).insert(db.Box(*corners))

    box(cell, NWELL, -310, 2100, 1270, 4200)
    box(cell, PSD, -100, 2300, 1060, 3900)
    box(cell, ACTIV, 100, 300, 860, 1200 if variant != "activ_changed" else 1300)
    box(cell, GATPOLY, 420, 100, 550, 3700)
    box(cell, CONT, 170, 600, 330, 760)
    if variant == "cont_added":
        box(cell, CONT, 630, 600, 790, 760)
    box(cell, METAL1, 140, 560, 360, 3400)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    spare = 5000 if variant != "cell_moved" else 5480
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(spare, 0)))

    box(top, METAL2, 0, 1000, 20000, 1200)
    rewired = variant != "source"
    if rewired:
        box(top, VIA1, 5170, 1000, 5360, 1190)
        box(top, METAL2, 5100, 1000, 5400, 3000)
    if variant == "top_metal":
        box(top, TOPMETAL1, 0, 0, 4000, 4000)
    label = "spare_in" if not rewired else "fix_in"
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text(label, db.Trans(5200, 2000)))
    layout.write(f"{work}/{variant}.gds")


for variant in ("source", "rewired", "activ_changed", "cont_added", "cell_moved", "top_metal"):
    small(variant)
EOF

masks() {
    run "$python" scripts/gds_xor.py "$work/source.gds" "$work/$1.gds" --layers "$layers" \
        --may-change $metal --table "$work/$1.csv"
}

# The source against itself, then the metal-only fix
masks source
[ "$status" -eq 0 ] && grep -q '^PASS gds xor: .* every XOR empty' "$work/out.log" \
    && [ "$(wc -l < "$work/source.csv")" -eq 1 ]
result $? "the source against itself has no changed layer (status $status)"

masks rewired
[ "$status" -eq 0 ] && ! grep -q '^FAIL' "$work/out.log" \
    && grep -q '^CHANGED layer 19/0 Via1.drawing: XOR has 1 polygons, 0.036 um2' "$work/out.log" \
    && grep -q '^CHANGED layer 10/0 Metal2.drawing: XOR has 1 polygons' "$work/out.log" \
    && grep -q '^CHANGED layer 10/25 Metal2.text: 2 labels differ' "$work/out.log" \
    && [ "$(grep -c '^10,0,Metal2.drawing,1,0.540,0,yes$\|^19,0,Via1.drawing,1,0.036,0,yes$\|^10,25,Metal2.text,0,0.000,2,yes$' \
        "$work/rewired.csv")" -eq 3 ] \
    && [ "$(wc -l < "$work/rewired.csv")" -eq 4 ] && grep -q '^PASS gds xor: .* 3 changed' "$work/out.log"
result $? "the fix on Metal2 and Via1 passes and lists 3 changed layers with their area or labels (status $status)"
grep '^CHANGED' "$work/out.log"

# Each base layer change fails on that layer alone, the fix's layers still listed
for case in "activ_changed:layer 1/0 Activ.drawing" "cont_added:layer 6/0 Cont.drawing" \
            "top_metal:layer 126/0 TopMetal1.drawing"; do
    name=${case%%:*}
    expected=${case#*:}
    masks "$name"
    [ "$status" -eq 1 ] && [ "$(grep -c '^FAIL layer' "$work/out.log")" -eq 1 ] \
        && grep -q "^FAIL $expected: XOR has" "$work/out.log" \
        && grep -q '^FAIL gds xor: 1 differences outside Metal1 ' "$work/out.log" \
        && [ "$(grep -c '^CHANGED layer' "$work/out.log")" -eq 3 ] \
        && grep -q ",no$" "$work/$name.csv"
    result $? "$name fails on '$expected' alone (status $status)"
    grep '^FAIL layer' "$work/out.log"
done

# A moved cell changes every layer it draws, so every base layer fails.
masks cell_moved
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL layer' "$work/out.log")" -eq 5 ] \
    && grep -q '^FAIL layer 1/0 Activ.drawing' "$work/out.log" && grep -q '^FAIL layer 5/0 GatPoly.drawing' "$work/out.log" \
    && grep -q '^FAIL layer 31/0 NWell.drawing' "$work/out.log" && grep -q '^CHANGED layer 8/0 Metal1.drawing' "$work/out.log"
result $? "a moved spare fails on its 5 base layers and lists Metal1 (status $status)"

# Wrong use
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/rewired.gds" --layers "$layers" --may-change Metal9
[ "$status" -eq 2 ] && grep -q '^ERROR gds xor: .* has no layer Metal9' "$work/out.log"
result $? "a layer name that the kit lacks is an error, not a pass (status $status)"
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/rewired.gds" --may-change Metal2
[ "$status" -eq 2 ] && grep -q '^ERROR gds xor: --may-change needs --layers' "$work/out.log"
result $? "allowed layers without the layer properties are an error (status $status)"
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/rewired.gds" --layers "$work/absent.lyp" --may-change Metal2
[ "$status" -eq 2 ] && ! grep -q '^PASS' "$work/out.log"
result $? "missing layer properties are an error, not a pass (status $status)"

# Without allowed layers every difference fails, as in the read-back.
run "$python" scripts/gds_xor.py "$work/source.gds" "$work/rewired.gds" --layers "$layers"
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL layer' "$work/out.log")" -eq 3 ]
result $? "the same fix fails on 3 layers where no layer may change (status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
