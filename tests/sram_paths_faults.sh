#!/usr/bin/env bash
# Shows sram_paths_table.py failing on damaged copies of the SRAM path rows
set -uo pipefail
rows=${1:-build/sram_paths/sram_paths.csv}
work=build/check/sram_paths
mkdir -p "$work"
status=0

expect() {
    local name=$1 message=$2
    if python3 scripts/sram_paths_table.py "$work/$name.csv" > "$work/$name.log"; then
        echo "FAIL $name: the table passed on damaged rows"
        status=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "FAIL $name: no line with '$message'"
        status=1
    else
        echo "ok   $name"
    fi
}

python3 scripts/sram_paths_table.py "$rows" > "$work/intact.log" || { echo "FAIL: the intact rows do not pass"; exit 1; }

# negative read-data setup at SS
awk -F, -v OFS=, '$1 == "SS" && $2 == "func" && $4 == "rd_out" && $5 == "setup" && !done { $6 = "-4.2"; $8 = 3; done = 1 } 1' \
    "$rows" > "$work/negative.csv"
expect negative "misses in func mode at SS: -4.2 ps, 3 paths below zero"

# one SRAM's write enable left out at FF
awk -F, '!($1 == "FF" && $2 == "func" && $4 == "we_in" && $5 == "hold" && !done++)' "$rows" > "$work/missing.csv"
expect missing "FF func we_in hold: 7 SRAMs timed, 8 expected"

# a row that the table cannot read
{ cat "$rows"; echo "SS,func,macro,rd_out,setup,n/a,52,0,1,1,a,b"; } > "$work/unread.csv"
expect unread "unread slack or count"

# a functional chip enable read as held constant
awk -F, -v OFS=, '$1 == "TT" && $2 == "func" && $4 == "ce_in" && !done { $6 = "constant 0"; done = 1 } 1' \
    "$rows" > "$work/constant.csv"
expect constant "reads 'constant 0' in func mode at TT, where it must be timed"

# read data that reaches only 12 of its 52 registers
awk -F, -v OFS=, '$1 == "SS" && $2 == "func" && $4 == "rd_out" && $5 == "hold" && !done { $7 = 12; done = 1 } 1' \
    "$rows" > "$work/lost_paths.csv"
expect lost_paths "rd_out hold in func mode at SS: 12 paths, 52 expected"

# a chip enable timed in shift mode, where scan_en holds it low
awk -F, -v OFS=, '$1 == "FF" && $2 == "shift" && $4 == "ce_in" && !done { $6 = "120.0"; done = 1 } 1' \
    "$rows" > "$work/shift_enable.csv"
expect shift_enable "is timed in shift mode at FF, where it must be held constant 0"

# no pass from scan_en at all
awk -F, '$2 != "scan_en"' "$rows" > "$work/no_scan_en.csv"
expect no_scan_en "SS scan_en ce_in setup: 0 SRAMs timed, 8 expected"

exit $status
