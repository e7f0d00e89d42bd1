#!/usr/bin/env bash
# Shows scripts/check_spares.tcl passing on a metal-only ECO's layout with its table of used spares,
# and failing on damaged copies of the table and of the layout
set -uo pipefail
cd "$(dirname "$0")/.."
layout=${1:?final database of the ECO}
table=${2:?table of the spares that the ECO used}
work=${3:-build/check/metal_eco_spares_faults}
: "${CHECK_RUN:?names the command that runs a layout script}"
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.csv
failed=0
passed=0

run_check() {
    LAYOUT=$1 SPARES_USED=$2 $CHECK_RUN scripts/check_spares.tcl > "$3" 2>&1
}

run_check "$layout" "$table" "$work/original.log"
status=$?
if [[ $status -ne 0 ]] || ! grep -q "^check_spares: PASS" "$work/original.log"; then
    echo "FAIL original: the check failed on the undamaged layout and table (exit $status)"
    grep "^FAIL" "$work/original.log" | head -5
    failed=$((failed + 1))
else
    echo "ok   original: $(grep '^check_spares: PASS' "$work/original.log")"
    passed=$((passed + 1))
fi

# Damaged tables, each with the line that the check must print for it
row=$(grep -m1 "^spare_b32_or2_1," "$table")
if [[ -z $row ]]; then
    echo "FAIL setup: no row for spare_b32_or2_1 in $table"
    exit 1
fi
damage_table() {
    local name=$1 expression=$2
    sed -E "$expression" "$table" > "$work/$name.csv"
    if cmp -s "$table" "$work/$name.csv"; then
        echo "FAIL $name: the damage changed nothing in the table"
        failed=$((failed + 1))
        return 1
    fi
}
cases=(
    "wrong_net     s/^(spare_b32_or2_1,.*B=)[^ ,]+/\1eco_control_bypass/                  ^FAIL used spare spare_b32_or2_1/B is on eco_threshold_bypass_east, not eco_control_bypass"
    "row_missing   /^spare_b32_or2_1,/d                                                       ^FAIL spare input spare_b32_or2_1/A is on net"
    "free_listed   \$a spare_b00_or2_1,b00,OR2x2_ASAP7_75t_R,forced write data,Y=eco_write_value_n_13,A=_008743_ B=eco_threshold_bypass_east    ^FAIL used spare spare_b00_or2_1/Y is on open, not eco_write_value_n_13"
    "pin_missing   s/^(spare_b32_or2_1,.*) B=[^ ,]+/\1/                                        ^FAIL used spare spare_b32_or2_1/B is on eco_threshold_bypass_east, which the table does not list"
    "wrong_island  s/^spare_b32_or2_1,b32,/spare_b32_or2_1,b31,/                               ^FAIL used spare spare_b32_or2_1 is listed in island b31"
    "bad_header    1s/^name,/cell,/                                                            ^FAIL .*header is not"
)
for entry in "${cases[@]}"; do
    name=$(awk '{print $1}' <<< "$entry")
    expression=$(sed -E 's/^[^ ]+ +//; s/ +\^FAIL.*$//' <<< "$entry")
    expected=$(grep -o '\^FAIL.*$' <<< "$entry")
    damage_table "$name" "$expression" || continue
    run_check "$layout" "$work/$name.csv" "$work/$name.log"
    status=$?
    if [[ $status -eq 0 ]]; then
        echo "FAIL $name: the check passed on the damaged table"
        failed=$((failed + 1))
    elif ! grep -Eq "$expected" "$work/$name.log"; then
        echo "FAIL $name: no line matching '$expected'"
        grep "^FAIL" "$work/$name.log" | head -3
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -E "$expected" "$work/$name.log" | head -1)"
        passed=$((passed + 1))
    fi
done

# A damaged layout: a used spare's input moved to another net, and a free spare's output joined to
# a design net, with the table unchanged
for damage in used_input_moved free_output_used; do
    damaged=$work/$damage.odb
    if ! LAYOUT=$layout DAMAGE=$damage DAMAGED=$damaged $CHECK_RUN tests/spares_used_damage.tcl \
            > "$work/$damage.damage.log" 2>&1 || [[ ! -f $damaged ]]; then
        echo "FAIL $damage: the damaged copy was not written"
        failed=$((failed + 1))
        continue
    fi
    case $damage in
        used_input_moved) expected="^FAIL used spare spare_b32_or2_1/B is on eco_threshold_bypass_west, not eco_threshold_bypass_east" ;;
        free_output_used) expected="^FAIL spare output spare_b00_nand2_1/Y connects to net" ;;
    esac
    run_check "$damaged" "$table" "$work/$damage.log"
    status=$?
    if [[ $status -eq 0 ]]; then
        echo "FAIL $damage: the check passed on the damaged layout"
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
rm -f "$work"/*.odb

echo "used spare faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
