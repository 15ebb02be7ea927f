#!/usr/bin/env bash
# Timing models of two revisions compared on small Liberty files, each change seen to pass or fail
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

# command... ; leaves the status in $status and the output in $work/out.log
run() {
    status=0
    "$@" > "$work/out.log" 2>&1 || status=$?
}

# A model with a clock, an input with setup and hold, a bus output with its
# early and late groups, and the clock's insertion and period, then each
# variant in a folder of its own
python3 - "$work" <<'EOF' || { echo "FAIL: the small models could not be written"; exit 1; }
import sys
from pathlib import Path

work = Path(sys.argv[1])
SLEWS = "0.01,0.1,1.0"


def model(variant):
    delay = 0.500 + {"output_slower": 0.005, "output_late": 0.020}.get(variant, 0.0)
    period = 6.25 + (0.050 if variant == "period_longer" else 0.0)
    load = 0.0059 + (0.0005 if variant == "load_larger" else 0.0)
    slews = "0.01,0.2,1.0" if variant == "other_points" else SLEWS

    def row(base, step):
        # linear in the slew, so a table on other points holds the same arc
        return ",".join(f"{base + step * float(slew):.5f}" for slew in slews.split(","))

    hold = "" if variant == "hold_missing" else f"""
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(slews) {{
 values("{row(0.10, 0.05)}");
        }}
        fall_constraint(slews) {{
 values("{row(0.11, 0.05)}");
        }}
      }}"""
    outputs = ""
    for bit in (0, 1):
        outputs += f"""
    pin("valve_data[{bit}]") {{
      direction : output;
      capacitance : 0.0028;"""
        for condition in ('\n        sdf_cond : "1\'b1";', ""):
            early = 0.01 if condition else 0.0
            outputs += f"""
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;{condition}
        cell_rise(slews) {{
 values("{row(delay - early + 0.001 * bit, 0.2)}");
        }}
        rise_transition(slews) {{
 values("{row(0.05, 0.1)}");
        }}
      }}"""
        outputs += "\n    }"
    text = f"""/* small model */
library (small_{variant}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(slews) {{
    variable_1 : related_pin_transition;
    index_1("{slews}");
  }}
  cell ("sitges_trp") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.1110;
      timing() {{
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{
          values("{period:.5f}");
        }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slews) {{
 values("{row(1.50, 0.1)}");
        }}
      }}
    }}
    pin("up_valid") {{
      direction : input;
      capacitance : {load:.4f};
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(slews) {{
 values("{row(0.30, 0.02)}",\\
 "{row(0.30, 0.02)}");
        }}
      }}{hold}
    }}
    bus("valve_data") {{
      bus_type : valve_data;
      direction : output;{outputs}
    }}
  }}
}}
"""
    if variant == "truncated":
        text = text[:len(text) // 2]
    folder = work / variant
    folder.mkdir()
    (folder / "sitges_trp_slow.lib").write_text(text)


for variant in ("source", "output_slower", "output_late", "period_longer", "load_larger", "other_points",
                "hold_missing", "truncated"):
    model(variant)
EOF

compare() {
    run python3 scripts/compare_liberty.py "$work/source" "$work/$1" --corner slow --summary "$work/$1.rst"
}

compare source
[ "$status" -eq 0 ] && grep -q '^PASS slow: 13 tables and 4 pin loads, 0 outside 10 ps' "$work/out.log" \
    && grep -q '^slow    valve_\*     8       -      -     +0.0 ' "$work/source.rst"
result $? "a model against itself passes with every change zero (status $status)"

compare output_slower
[ "$status" -eq 0 ] && grep -q '^slow .* valve_\* .* +5.0 ' "$work/output_slower.rst"
result $? "outputs 5 ps later pass, the table giving +5.0 ps for valve_* (status $status)"

compare output_late
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL arc changed' "$work/out.log")" -eq 4 ] \
    && grep -q "^FAIL arc changed: valve_data\[1\] cell_rise of rising_edge from clk (1'b1) by +20.0 ps" "$work/out.log" \
    && grep -q '^FAIL slow: ' "$work/out.log"
result $? "outputs 20 ps later fail on the early and the late group of each bit (status $status)"

compare period_longer
[ "$status" -eq 0 ] && grep -q '^slow .* clocks .* +50.0 ' "$work/period_longer.rst"
result $? "a longer period check is reported as +50.0 ps and passes, not being a port arc (status $status)"

compare load_larger
[ "$status" -eq 1 ] && grep -q '^FAIL load changed: up_valid capacitance by +0.500 fF' "$work/out.log"
result $? "an input 0.5 fF heavier fails (status $status)"

compare other_points
[ "$status" -eq 0 ] && grep -q '^NOTE slow: 12 tables on other index points' "$work/out.log"
result $? "the same arcs on other index points pass, compared at the reference's (status $status)"

compare hold_missing
[ "$status" -eq 1 ] && [ "$(grep -c '^FAIL arc missing from the candidate: up_valid ' "$work/out.log")" -eq 2 ]
result $? "a model without the hold arc fails on its two tables (status $status)"

compare truncated
[ "$status" -eq 2 ] && grep -q '^ERROR compare_liberty: ' "$work/out.log" && ! grep -q '^PASS' "$work/out.log"
result $? "a cut-off model is an error, not a pass (status $status)"

run python3 scripts/compare_liberty.py "$work/source" "$work/absent" --corner slow
[ "$status" -eq 2 ] && grep -q '^ERROR compare_liberty: .*absent' "$work/out.log"
result $? "a missing model is an error, not a pass (status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
