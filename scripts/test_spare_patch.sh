#!/usr/bin/env bash
# The patch from the gate description and the used-spare list, the flop
# names for the equivalence run and the plan's timing table, each on a good
# hand-written case and seen to fail on a bad one.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/scripts/spare_patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failed=1; }

patch_run() {
    python3 scripts/spare_patch.py --logic "$cases/logic.txt" --spares "$cases/$1" --def "$cases/$2" \
        --revision 1 -o "$work/edits.txt" > "$work/patch.log" 2>&1
}

# Good list: new nets, inputs, the moved pin and the revision tie
if patch_run spares.csv start.def \
    && grep -q '^net eco_both_n spare_g000_nand2_0 Y$' "$work/edits.txt" \
    && grep -q '^connect spare_g000_nor2_0 A net:eco_both_n$' "$work/edits.txt" \
    && grep -q '^connect r_y D net:eco_held$' "$work/edits.txt" \
    && grep -q '^move_loads u_regs.u_metal_rev.g_bit\[0\].u_low L_LO u_regs.u_metal_rev.g_bit\[0\].u_high L_HI$' "$work/edits.txt"; then
    pass "patch from the gates and the list"
else
    fail "patch from the gates and the list"; cat "$work/patch.log" "$work/edits.txt"
fi

# A list that leaves out a used spare, a spare of the wrong kind, a spare
# that is not free
for bad in "missing.csv start.def gates without a spare: either" \
           "kind.csv start.def is not a spare nor2" \
           "spares.csv used.def drives a net already"; do
    set -- $bad
    list=$1 start=$2
    shift 2
    if patch_run "$list" "$start"; then
        fail "patch took $list on $start"
    elif grep -q "$*" "$work/patch.log"; then
        pass "patch stops: $*"
    else
        fail "patch failed without '$*'"; cat "$work/patch.log"
    fi
done

# Flop names for the equivalence run
if python3 scripts/spare_names.py --spares "$cases/spares.csv" --synth "$cases/synth.v" \
        "$cases/patched.v" "$work/named.v" > "$work/names.log" 2>&1 \
    && grep -q '\\held$_DFF_PN0_ (' "$work/named.v" && grep -q 'spare_g001_flop_0' "$work/named.v"; then
    pass "used spare flop renamed after its register"
else
    fail "used spare flop renamed after its register"; cat "$work/names.log"
fi
if python3 scripts/spare_names.py --spares "$cases/no_flop.csv" "$cases/patched.v" "$work/named.v" \
        > "$work/names.log" 2>&1; then
    fail "names took a list that leaves out a wired flop"
elif grep -q 'spare_g000_flop_0 is wired' "$work/names.log"; then
    pass "names stop at a wired flop missing from the list"
else
    fail "names failed for another reason"; cat "$work/names.log"
fi

# Plan timing table: a path of the fix newly negative, and a missing table
if python3 scripts/metal_plan_table.py "$cases/plan" --guard s10_edges > "$work/plan.log" 2>&1; then
    fail "plan table passed a guarded group that lost slack"
elif grep -q "guarded group loses" "$work/plan.log"; then
    pass "plan table fails on a guarded group that lost slack"
else
    fail "plan table failed for another reason"; cat "$work/plan.log"
fi
cp -r "$cases/plan" "$work/plan"
sed -i "s/0.600/0.690/" "$work/plan/timing_patched_slow_154.txt"
if python3 scripts/metal_plan_table.py "$work/plan" --guard s10_edges > "$work/plan.log" 2>&1; then
    pass "plan table passes the mended case"
else
    fail "plan table failed the mended case"; cat "$work/plan.log"
fi
rm "$work/plan/timing_start_fast_143.txt"
if python3 scripts/metal_plan_table.py "$work/plan" --guard s10_edges > "$work/plan.log" 2>&1; then
    fail "plan table passed with a table missing"
else
    pass "plan table fails with a table missing"
fi

exit "$failed"
