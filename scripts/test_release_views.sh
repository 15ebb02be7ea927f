#!/usr/bin/env bash
# Release checksum list, written from a small views folder and checked against changed ones
set -uo pipefail
cd "$(dirname "$0")/.."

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

run() {
    status=0
    "$@" > "$work/out.log" 2>&1 || status=$?
}

# A release run's views, its recorded checksums, and the same views with
# the GDS and one extraction written anew
release=$work/release
mkdir -p "$release"
printf 'module sitges_trp ();\nendmodule\n' > "$release/sitges_trp.v"
printf 'VERSION 5.8 ;\nDESIGN sitges_trp ;\nEND DESIGN\n' > "$release/sitges_trp.def"
printf 'create_clock -name clk -period 6.5000 [get_ports {clk}]\n' > "$release/sitges_trp_func_154.sdc"
printf 'GDS with a build time\n' > "$release/sitges_trp.gds"
printf '*SPEF "ieee 1481-1999"\n*DATE "05:37:09 Thursday December 24, 2026"\n' > "$release/slow_1p08V_125C.spef"
(cd "$release" && sha256sum sitges_trp* *.spef) > "$work/recorded.sha256"
printf 'GDS without a build time\n' > "$release/sitges_trp.gds"
printf '*SPEF "ieee 1481-1999"\n*DATE ""\n' > "$release/slow_1p08V_125C.spef"

list=$work/release.sha256
run python3 scripts/release_views.py write "$release" --recorded "$work/recorded.sha256" \
    --rewritten sitges_trp.gds --rewritten slow_1p08V_125C.spef --release 1.3 --run S11 -o "$list"
[ "$status" -eq 0 ] && [ "$(grep -c '^[0-9a-f]\{64\}  ' "$list")" -eq 5 ] \
    && [ "$(grep -c '^# .*: run S11 recorded ' "$list")" -eq 2 ]
result $? "the list holds 5 views, 2 of them noted as written anew (status $status)"
run python3 scripts/release_views.py write "$release" --recorded "$work/recorded.sha256" \
    --rewritten sitges_trp.gds --release 1.3 --run S11 -o "$work/unnoted.sha256"
[ "$status" -eq 2 ] && grep -q '^ERROR release views: slow_1p08V_125C.spef: .* differs from the recorded' "$work/out.log"
result $? "a view that differs from the record without being named as written anew is refused (status $status)"

# The same views, then a build with one view changed and one missing
run python3 scripts/release_views.py check "$release" --list "$list"
[ "$status" -eq 0 ] && grep -q '^PASS release views: 5 of 5' "$work/out.log"
result $? "the release's own views pass (status $status)"
build=$work/build
cp -a "$release" "$build"
sed -i 's/6.5000/7.0000/' "$build/sitges_trp_func_154.sdc"
run python3 scripts/release_views.py check "$build" --list "$list"
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL sitges_trp' "$work/out.log")" -eq 1 ] \
    && grep -q '^FAIL sitges_trp_func_154.sdc: ' "$work/out.log" && grep -q '^FAIL release views: 1 of 5' "$work/out.log"
result $? "a build with a changed constraint view fails on that view alone (status $status)"
grep '^FAIL' "$work/out.log"
cp -a "$release/sitges_trp_func_154.sdc" "$build/"
rm "$build/slow_1p08V_125C.spef"
run python3 scripts/release_views.py check "$build" --list "$list"
[ "$status" -eq 1 ] && grep -q '^FAIL slow_1p08V_125C.spef: missing' "$work/out.log" \
    && grep -q '^FAIL release views: 1 of 5' "$work/out.log"
result $? "a build without an extraction fails on it (status $status)"
grep '^FAIL' "$work/out.log"

# Lists that cannot be read
sed 's/^\([0-9a-f]\{64\}\)  sitges_trp.v$/\1 sitges_trp.v/' "$list" > "$work/one_space.sha256"
run python3 scripts/release_views.py check "$release" --list "$work/one_space.sha256"
[ "$status" -eq 2 ] && grep -q 'unparsed line' "$work/out.log" && ! grep -q '^PASS' "$work/out.log"
result $? "a list with an unparsed line is an error, not a pass (status $status)"
grep '^#' "$list" > "$work/comments.sha256"
run python3 scripts/release_views.py check "$release" --list "$work/comments.sha256"
[ "$status" -eq 2 ] && grep -q 'no checksums' "$work/out.log"
result $? "a list without checksums is an error (status $status)"
run python3 scripts/release_views.py check "$release" --list "$work/absent.sha256"
[ "$status" -eq 2 ] && ! grep -q '^PASS' "$work/out.log"
result $? "a missing list is an error (status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
