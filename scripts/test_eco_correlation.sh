#!/bin/sh
# The ECO correlation tables must pass on agreeing reports and fail on a missing,
# truncated or unparsed report, a missing endpoint or a difference over the limit,
# also at an endpoint reached from an input port outside the worst.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/eco_correlation
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

compare() {
    eco=$1
    slow=$2
    fast=$3
    shift 3
    status=0
    python3 scripts/eco_correlation.py --eco "$eco" --signoff "slow=$slow" --signoff "fast=$fast" --count 3 "$@" \
        > "$work/out.txt" 2>&1 || status=$?
}

expect() {
    if { [ "$1" = pass ] && [ "$status" -eq 0 ]; } || { [ "$1" = fail ] && [ "$status" -ne 0 ]; }; then
        if grep -qF -- "$2" "$work/out.txt"; then
            echo "PASS: $3"
            passed=$((passed + 1))
            return
        fi
    fi
    cat "$work/out.txt"
    echo "FAIL: $3 (status $status)"
    failed=$((failed + 1))
}

good_eco=$cases/eco_endpoints.tsv
good_slow=$cases/signoff_slow.tsv
good_fast=$cases/signoff_fast.tsv

compare $good_eco $good_slow $good_fast --limit 0.010
expect pass "u_lower_table.u_ram_hi.u_macro/A_DIN[31]                   +0.0339   +0.0317    +0.0022" \
    "agreeing reports, table row"

compare $good_eco $good_slow $good_fast
expect pass "u_bridge.access_addr[9]\$_DFFE_PP0P_/D                      +0.2480   +0.2481    -0.0001" \
    "worst of two lines for one endpoint"

compare $good_eco $good_slow $good_fast --limit 0.010
expect pass "u_axi_reset.stages[0]\$_DFF_PP0_/RESET_B                    +4.6558   +4.6562    -0.0004" \
    "agreeing reports, input port table row"

compare $cases/eco_far.tsv $good_slow $good_fast --limit 0.010
expect fail "FAIL fast hold: u_lower_table.u_ram_hi.u_macro/A_DIN[31] differs by +0.0153 ns" "difference over the limit"

compare $cases/eco_far.tsv $good_slow $good_fast
expect pass "PASS ECO slack against sign-off" "no limit given"

compare $cases/eco_port_far.tsv $good_slow $good_fast --limit 0.010
expect fail "FAIL slow setup from input ports: u_axi_reset.stages[0]\$_DFF_PP0_/RESET_B differs by -0.0204 ns" \
    "input port endpoint over the limit, outside the worst"

compare "$work/absent.tsv" $good_slow $good_fast
expect fail "cannot read $work/absent.tsv" "missing ECO report"

compare $good_eco $good_slow "$work/absent.tsv"
expect fail "cannot read $work/absent.tsv" "missing sign-off report"

compare $cases/eco_unparsed.tsv $good_slow $good_fast
expect fail "eco_unparsed.tsv:5: cannot parse" "ECO line with a space for a tab"

compare $cases/eco_bad_slack.tsv $good_slow $good_fast
expect fail "eco_bad_slack.tsv:2: slack 'unconstrained' is no number" "ECO slack that is no number"

compare $cases/eco_missing_endpoint.tsv $good_slow $good_fast
expect fail "FAIL fast hold: u_lower_table.u_ram_hi.u_macro/A_DIN[29] is not in the ECO report" \
    "endpoint missing from the ECO report"

compare $good_eco $good_slow $cases/signoff_fast_truncated.tsv
expect fail "the report is incomplete" "sign-off report without its end line"

compare $good_eco $good_slow $cases/signoff_fast_bad_slack.tsv
expect fail "signoff_fast_bad_slack.tsv:2: slack '2.43x911' is no number" "sign-off slack that is no number"

compare $good_eco $good_slow $cases/signoff_fast_no_ports.tsv
expect fail "signoff_fast_no_ports.tsv: no input port line" "sign-off report without port lines"

compare $good_eco $good_slow $cases/signoff_fast_no_startpoint.tsv
expect fail "signoff_fast_no_startpoint.tsv:4: cannot parse" "sign-off slack line without its startpoint"

compare $good_eco $cases/signoff_slow_no_slack.tsv $good_fast
expect fail "signoff_slow_no_slack.tsv: no slack line" "sign-off report with no slack"

status=0
python3 scripts/eco_correlation.py --eco $good_eco --signoff "$good_fast" > "$work/out.txt" 2>&1 || status=$?
expect fail "is not CORNER=PATH" "sign-off report without its corner"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
