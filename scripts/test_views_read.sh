#!/usr/bin/env bash
# Read-back checks of the hand-off views, each on a good and a bad input
set -uo pipefail

views=$(realpath "${1:-build/layout/views}")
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

# make TARGET LOG VARIABLE=VALUE ...; leaves the status in $status
run_make() {
    local target=$1 log=$2
    shift 2
    status=0
    make --no-print-directory -s "$target" VIEWS_OUT="$views" "$@" > "$log" 2>&1 || status=$?
}

# Fails unless the log has the expected FAIL line and no other check failed.
only_failure() {
    local log=$1 expected=$2
    grep -q "^FAIL $expected" "$log" || return 1
    ! grep '^FAIL' "$log" | grep -v "^FAIL $expected" | grep -qv '^FAIL abstract: '
}

# Tables of the good views
slow=slow_1p08V_125C
fast=fast_1p32V_m40C
good=$work/good
run_make layout-views-read-model-$slow "$work/model.log" VIEWS_READ_OUT="$good"
model_status=$status
run_make layout-views-read-block-$slow "$work/block_slow.log" VIEWS_READ_OUT="$good"
block_status=$status
run_make layout-views-read-block-$fast "$work/block_fast.log" VIEWS_READ_OUT="$good"
if [ "$model_status" -ne 0 ] || [ "$block_status" -ne 0 ] || [ "$status" -ne 0 ]; then
    cat "$work/model.log" "$work/block_slow.log" "$work/block_fast.log"
    echo "FAIL: the sessions of the good views did not run, nothing more is tested"
    exit 1
fi

compare() {
    status=0
    python3 scripts/compare_views.py --model "$good/model_$1.arcs" --block "$good/block_$2.arcs" \
        --constraints constraints/sitges_trp.sdc > "$work/compare.log" 2>&1 || status=$?
}

# Slow model against the slow block
compare $slow $slow
[ "$status" -eq 0 ]
result $? "the slow model matches the slow block ($(tail -1 "$work/compare.log"))"

# Slow model against the fast block: every miss is an arc or load off by
# more than the tolerance, none is missing and both tables parse.
compare $slow $fast
outside=$(grep -c '^FAIL arc outside tolerance' "$work/compare.log")
[ "$status" -eq 1 ] && [ "$outside" -gt 0 ] \
    && ! grep -q -e '^ERROR' -e 'missing from' "$work/compare.log"
loads=$(grep -c '^FAIL capacitance outside tolerance' "$work/compare.log")
result $? "the slow model against the fast block fails with $outside arcs and $loads loads outside tolerance (status $status)"
grep -m 2 '^FAIL arc outside tolerance' "$work/compare.log"
grep -m 1 '^FAIL capacitance outside tolerance' "$work/compare.log"

# Slow model with one setup arc left out
awk '/^setup / && !done {done = 1; next} {print}' "$good/model_$slow.arcs" > "$good/model_short.arcs"
compare short $slow
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL arc' "$work/compare.log")" -eq 1 ] \
    && grep -q '^FAIL arc missing from the model: setup ' "$work/compare.log"
result $? "a model table without one setup arc fails on that arc (status $status)"
grep '^FAIL arc' "$work/compare.log"

# Abstracts with one fault each
lef=$views/sitges_trp.lef
sed -E 's/^(  SIZE )[0-9.]+( BY )/\12000.00\2/' "$lef" > "$work/size.lef"
awk '/^  PIN up_valid$/ {skip = 1} !skip {print} /^  END up_valid$/ {skip = 0}' "$lef" > "$work/pin.lef"
awk '/^  PIN up_valid$/ {copy = 1} copy {block = block $0 "\n"} /^  END up_valid$/ {copy = 0}
     /^  OBS$/ {gsub(/up_valid/, "spare_valid", block); printf "%s", block} {print}' "$lef" > "$work/extra.lef"
awk '{print} /^  OBS$/ {print "    LAYER TopMetal2 ;"; print "     RECT  0 0 10 10 ;"}' "$lef" > "$work/blocked.lef"
for case in "size:abstract size" "pin:abstract pins" "extra:abstract signal pins" "blocked:abstract TopMetal2"; do
    name=${case%%:*}
    expected=${case#*:}
    if cmp -s "$lef" "$work/$name.lef"; then
        result 1 "the $name fault could not be made in $lef"
        continue
    fi
    run_make layout-views-read-model-$slow "$work/$name.log" VIEWS_READ_OUT="$work/$name" \
        VIEWS_READ_BLOCK_LEF="$work/$name.lef"
    [ "$status" -ne 0 ] && only_failure "$work/$name.log" "$expected"
    result $? "an abstract with the $name fault fails '$expected' (status $status)"
    grep "^FAIL $expected" "$work/$name.log"
done

# Model without one pin
mkdir -p "$work/unpinned"
awk '/^    pin\("up_valid"\) \{$/ {skip = 1} !skip {print} skip && /^    \}$/ {skip = 0}' \
    "$views/sitges_trp_$slow.lib" > "$work/unpinned/sitges_trp_$slow.lib"
run_make layout-views-read-model-$slow "$work/unpinned.log" VIEWS_READ_OUT="$work/unpinned" \
    VIEWS_READ_MODELS="$work/unpinned"
[ "$status" -ne 0 ] && grep -q '^FAIL model pins: 1 .* up_valid' "$work/unpinned.log"
result $? "a model without the up_valid pin fails 'model pins' (status $status)"
grep '^FAIL' "$work/unpinned.log"

# Model cut short
mkdir -p "$work/cut"
head -n 3600 "$views/sitges_trp_$slow.lib" > "$work/cut/sitges_trp_$slow.lib"
run_make layout-views-read-model-$slow "$work/cut.log" VIEWS_READ_OUT="$work/cut" VIEWS_READ_MODELS="$work/cut"
[ "$status" -ne 0 ] && [ ! -e "$work/cut/model_$slow.arcs" ] && grep -q "$work/cut/sitges_trp_$slow.lib" "$work/cut.log"
result $? "a model cut short is refused where it is read and leaves no table (status $status)"

# Constraint views, as written and with the core clock's period changed
run_make layout-views-read-constraints-func-154 "$work/func.log" VIEWS_READ_OUT="$work/func"
[ "$status" -eq 0 ]
result $? "the func constraints of the 153.8 MHz grade reproduce the final layout's worst paths (status $status)"
mkdir -p "$work/period"
sed 's/^create_clock -name clk -period 6.5000 /create_clock -name clk -period 7.0000 /' \
    "$views/sitges_trp_func_154.sdc" > "$work/period/sitges_trp_func_154.sdc"
run_make layout-views-read-constraints-func-154 "$work/period.log" VIEWS_READ_OUT="$work/period" \
    VIEWS_READ_CONSTRAINTS="$work/period"
! cmp -s "$views/sitges_trp_func_154.sdc" "$work/period/sitges_trp_func_154.sdc" && [ "$status" -ne 0 ] \
    && grep -q '^FAIL func worst path' "$work/period.log" && grep -q '^FAIL func constraints' "$work/period.log"
result $? "func constraints of the 153.8 MHz grade with a 7.0 ns clk fail on the worst paths (status $status)"
grep -m 3 '^FAIL' "$work/period.log"

# Copies of the layout and extraction
run_make layout-views-read-copies "$work/copies.log"
[ "$status" -eq 0 ]
result $? "the copies equal their sources (status $status)"

# Small GDS, clean and with a TopMetal2 shape
cat > "$work/small.def" <<'EOF'
VERSION 5.8 ;
DESIGN sitges_trp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
END DESIGN
EOF
PYTHONDONTWRITEBYTECODE=1 "$python" - "$work" "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp" <<'EOF'
import sys
sys.path.insert(0, "scripts")
import klayout.db as db
import read_gds

work, properties = sys.argv[1:3]
layers = read_gds.kit_layers(properties)
cases = {
    "clean": read_gds.EXPECTED,
    "topmetal2": read_gds.EXPECTED + (read_gds.CHIP_LAYER,),
    "novia3": tuple(layer for layer in read_gds.EXPECTED if layer != "Via3"),
    "twotops": read_gds.EXPECTED,
}
for name, drawn in cases.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sitges_trp")
    for layer in drawn:
        index = layout.layer(*layers[f"{layer}.drawing"])
        top.shapes(index).insert(db.DBox(0, 0, 100, 50))
    if name == "twotops":
        layout.create_cell("stray")
    layout.write(f"{work}/{name}.gds")
EOF
run_make layout-views-read-gds "$work/clean.log" VIEWS_READ_OUT="$work/gds" \
    VIEWS_READ_GDS="$work/clean.gds" VIEWS_READ_DEF="$work/small.def"
[ "$status" -eq 0 ]
result $? "a small clean GDS passes (status $status)"
sed 's/( 100000 50000 )/( 100000 60000 )/' "$work/small.def" > "$work/taller.def"
for case in "topmetal2:small:gds TopMetal2" "novia3:small:gds layers" "twotops:small:gds top cell" \
            "clean:taller:gds outline"; do
    IFS=: read -r name def expected <<< "$case"
    run_make layout-views-read-gds "$work/$name-$def.log" VIEWS_READ_OUT="$work/gds" \
        VIEWS_READ_GDS="$work/$name.gds" VIEWS_READ_DEF="$work/$def.def"
    [ "$status" -ne 0 ] && [ "$(grep -c '^FAIL' "$work/$name-$def.log")" -eq 1 ] \
        && grep -q "^FAIL $expected" "$work/$name-$def.log"
    result $? "the GDS $name against the $def DEF fails '$expected' alone (status $status)"
    grep '^FAIL' "$work/$name-$def.log"
done

# A DEF that the views folder does not hold
run_make layout-views-read-copies "$work/copies_bad.log" VIEWS_READ_DEF="$work/small.def"
[ "$status" -ne 0 ] && ! grep -q '^PASS' "$work/copies_bad.log"
result $? "a copy that differs from its source fails (status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
