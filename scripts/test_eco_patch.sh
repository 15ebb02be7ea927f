#!/usr/bin/env bash
# Metal-fix patch on small netlists: a revision tie swap, a logic change
# built from spares, and the same change with a spare kind missing, which
# must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/eco_patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
failed=0

python3 scripts/eco_patch.py "$cases/released.v" "$cases/revision.v" --def "$cases/with_spares.def" \
    "${libs[@]}" -o "$work/revision.txt" > "$work/revision.log"
if grep -qx 'move_loads u_regs.u_metal_rev.g_bit\[0\].u_low L_LO u_regs.u_metal_rev.g_bit\[0\].u_high L_HI' "$work/revision.txt" \
    && grep -q 'spares used 0' "$work/revision.log"; then
    echo "PASS revision bit moved by a tie swap"
else
    echo "FAIL revision bit not moved by a tie swap"; cat "$work/revision.txt"; failed=1
fi

python3 scripts/eco_patch.py "$cases/released.v" "$cases/logic.v" --def "$cases/with_spares.def" \
    "${libs[@]}" -o "$work/logic.txt" > "$work/logic.log"
if grep -q 'connect spare_g000_nand2_0 A spare_g000_nor2_0/Y' "$work/logic.txt" \
    && grep -q 'connect r\$_DFF_ D spare_g000_nand2_0/Y' "$work/logic.txt" \
    && grep -q 'spares used 2' "$work/logic.log"; then
    echo "PASS changed logic built from two spares"
else
    echo "FAIL changed logic not built from spares"; cat "$work/logic.txt"; failed=1
fi

if python3 scripts/eco_patch.py "$cases/released.v" "$cases/logic.v" --def "$cases/without_nor2.def" \
    "${libs[@]}" -o "$work/missing.txt" 2> "$work/missing.log"; then
    echo "FAIL a missing spare kind was not reported"; failed=1
elif grep -q 'no spare sg13g2_nor2_1 left' "$work/missing.log"; then
    echo "PASS a missing spare kind stops the patch"
else
    echo "FAIL unexpected error: $(cat "$work/missing.log")"; failed=1
fi

exit "$failed"
