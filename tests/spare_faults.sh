#!/usr/bin/env bash
# Shows scripts/check_spares.tcl passing on a layout with spare cells and failing on damaged copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
layout=${1:-build/noise_cut_met/place.odb}
work=build/check/spares
: "${CHECK_RUN:?names the command that runs a layout script}"
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.status
failed=0
passed=0

LAYOUT=$layout $CHECK_RUN scripts/check_spares.tcl > "$work/original.log" 2>&1
status=$?
if [[ $status -ne 0 ]] || ! grep -q "^check_spares: PASS" "$work/original.log"; then
    echo "FAIL original: the check failed on the undamaged layout (exit $status)"
    grep "^FAIL" "$work/original.log" | head -5
    failed=$((failed + 1))
else
    echo "ok   original: $(grep '^check_spares: PASS' "$work/original.log")"
    passed=$((passed + 1))
fi

# Each damage with the line that the check must print for it
cases=(
    "no_xor2              ^FAIL island b11 holds 0 xor2, not 3"
    "output_on_design_net ^FAIL spare output spare_b11_nand2_1/Y connects to net"
    "flop_on_clock        ^FAIL spare pin spare_b11_dff_1/CLK is on clock net"
    "input_open           ^FAIL spare input spare_b11_and2_1/B is unconnected"
    "island_moved         ^FAIL [0-9]+ standard cells are over 30.0 um from every island"
    "tie_17_pins          ^FAIL tie cell spare_b11_tielo_1 drives 17 pins, over 16"
    "placed               ^FAIL spare spare_b11_or2_1 is PLACED, not FIXED"
    "scan_twin            ^FAIL spare spare_b11_dff_2 is a scan flop"
    "scan_twin            ^FAIL spare pin spare_b11_dff_2/SE is on scan_en net"
)
for entry in "${cases[@]}"; do
    damage=${entry%% *}
    expected=$(sed 's/^[^ ]* *//' <<< "$entry")
    damaged=$work/$damage.odb
    if [[ ! -f $damaged ]]; then
        if ! LAYOUT=$layout DAMAGE=$damage DAMAGED=$damaged $CHECK_RUN tests/spare_damage.tcl \
                > "$work/$damage.damage.log" 2>&1 || [[ ! -f $damaged ]]; then
            echo "FAIL $damage: the damaged copy was not written"
            failed=$((failed + 1))
            continue
        fi
        LAYOUT=$damaged $CHECK_RUN scripts/check_spares.tcl > "$work/$damage.log" 2>&1
        echo $? > "$work/$damage.status"
    fi
    if [[ $(cat "$work/$damage.status") -eq 0 ]]; then
        echo "FAIL $damage: the check passed on the damaged copy"
        failed=$((failed + 1))
    elif ! grep -Eq "$expected" "$work/$damage.log"; then
        echo "FAIL $damage: no line matching '$expected'"
        grep "^FAIL" "$work/$damage.log" | head -3
        failed=$((failed + 1))
    else
        echo "ok   $damage: $(grep -E "$expected" "$work/$damage.log" | head -1)"
        passed=$((passed + 1))
    fi
done
rm -f "$work"/*.odb "$work"/*.status

echo "spare faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
