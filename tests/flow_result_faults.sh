#!/usr/bin/env bash
# Shows check_flow_result.py failing on damaged copies of a flow report
set -uo pipefail
report=${1:-build/noise_cut_met/report_func.rpt}
work=build/check/flow_result
mkdir -p "$work"
status=0

expect() {
    local name=$1 message=$2
    if python3 scripts/check_flow_result.py "$work/$name.rpt" --pending "$work/empty" > "$work/$name.log"; then
        echo "FAIL $name: the check passed on a damaged report"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "FAIL $name: no line with '$message'"
        status=1
    else
        echo "ok   $name"
    fi
}

: > "$work/empty"
sed -E 's/(setup +WNS +)[0-9.]+/\1-12.0/g' "$report" > "$work/negative_setup.rpt"
expect negative_setup "setup WNS -12.0 ps"
sed -E 's/(hold +WNS +)[0-9.]+/\1-3.0/g' "$report" > "$work/negative_hold.rpt"
expect negative_hold "hold WNS -3.0 ps"
sed -E 's/hold +WNS.*//' "$report" > "$work/missing_hold.rpt"
expect missing_hold "no hold WNS line"
{ cat "$report"; echo "router violations 7"; } > "$work/router.rpt"
expect router "7 router violations"
{ cat "$report"; echo "router violations none"; } > "$work/router_unread.rpt"
expect router_unread "unread line 'router violations none'"
{ cat "$report"; echo "max slew violations 0, max capacitance violations 3, max fanout violations 0"; } > "$work/limits.rpt"
expect limits "3 max capacitance violations"

# Reports of the ECO stage: the figures after the change count, in every mode
if grep -q '^after (' "$report"; then
    sed '/^after (/,$d' "$report" > "$work/no_after.rpt"
    expect no_after "no after section"
    sed -E '/^after \(/,$ s/^(shift fast .*hold +WNS +)[0-9.]+/\1-2.0/' "$report" > "$work/shift_hold.rpt"
    expect shift_hold "hold WNS -2.0 ps at shift fast"
fi

if ! python3 scripts/check_flow_result.py "$report" --pending "$work/empty" > "$work/original.log"; then
    echo "FAIL original: the check failed on the undamaged report"
    status=1
else
    echo "ok   original"
fi
exit $status
