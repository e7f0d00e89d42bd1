#!/usr/bin/env bash
# Damaged copies of a DEF and a LEF abstract, each of which scripts/pin_table.py must refuse
set -uo pipefail
cd "$(dirname "$0")/.."

def=${1:?names the DEF whose pins equal the table}
lef=${2:?names the abstract whose pins equal the table}
table=${3:?names the pin table}
work=${4:-build/check/pin_table_faults}
for input in "$def" "$lef" "$table"; do
    [[ -s $input ]] || { echo "ERROR: $input is missing" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
    local name=$1 layout=$2 expected=$3 wanted=$4
    shift 4
    python3 scripts/pin_table.py check "$layout" --table "$table" "$@" > "$work/$name.log" 2>&1
    local rc=$?
    if [[ $wanted == pass && $rc != 0 ]]; then
        printf '%-18s WRONG the intact input failed (%s)\n' "$name" "$work/$name.log"; status=1
    elif [[ $wanted == fail && $rc == 0 ]]; then
        printf '%-18s WRONG the damaged input passed\n' "$name"; status=1
    elif ! grep -qF -- "$expected" "$work/$name.log"; then
        printf '%-18s WRONG no line with "%s" (%s)\n' "$name" "$expected" "$work/$name.log"; status=1
    else
        printf '%-18s ok    exit %s, %s\n' "$name" "$rc" "$(grep -m 1 -F -- "$expected" "$work/$name.log")"
    fi
}

# Each damage writes a copy, which must differ from its source
damage() {
    local name=$1 source=$2 suffix=$3 program=$4
    awk "$program" "$source" > "$work/$name.$suffix"
    if cmp -s "$source" "$work/$name.$suffix"; then
        echo "ERROR: the damage for $name changed nothing" >&2
        exit 1
    fi
}

run def_intact "$def" "pin_table: PASS" pass
run lef_intact "$lef" "pin_table: PASS" pass

# A tower pin two M4 tracks higher, still on the west edge
damage pin_moved "$def" def '
    /^    - tower_data\[5\] / { inside = 1 }
    inside && /PLACED \(/ { $5 = $5 + 96; inside = 0 } { print }'
run pin_moved "$work/pin_moved.def" "missing  pin tower_data[5] INPUT SIGNAL on M4" fail

# The same box on M6
damage pin_layer "$def" def '
    /^    - tower_valid / { inside = 1 }
    inside && /LAYER M4/ { sub(/LAYER M4/, "LAYER M6"); inside = 0 } { print }'
run pin_layer "$work/pin_layer.def" "extra    pin tower_valid INPUT SIGNAL on M6" fail

# An output read as an inout
damage pin_direction "$def" def '/^    - result_valid / { sub(/DIRECTION OUTPUT/, "DIRECTION INOUT") } { print }'
run pin_direction "$work/pin_direction.def" "extra    pin result_valid INOUT SIGNAL on M4" fail

# A pin left out
damage pin_missing "$def" def '
    /^    - scan_in\[3\] / { skip = 1 }
    skip { if (/;$/) skip = 0; next } { print }'
run pin_missing "$work/pin_missing.def" "missing  pin scan_in[3] INPUT SIGNAL on M5" fail

# The first M7 supply strap of VDD 0.096 um east
damage strap_moved "$def" def '
    /^    - VDD / { inside = 1 }
    inside && /LAYER M7/ && !done { $5 = $5 + 96; $9 = $9 + 96; done = 1 } { print }'
run strap_moved "$work/strap_moved.def" "missing  pin VDD INOUT POWER on M7" fail

# Supply pins are left out before the grid exists, so a moved strap then passes.
run strap_signals "$work/strap_moved.def" "pin_table: PASS" pass --signals

# A die one site wider
damage die_widened "$def" def '/^DIEAREA/ { $7 = $7 + 54 } { print }'
run die_widened "$work/die_widened.def" "extra    die at 0.000 0.000 187.326 128.520" fail

# The keep-out's M3 blockage a micron narrower
damage keepout_narrow "$def" def '/^    - LAYER M3 RECT/ { $6 = $6 + 1000 } { print }'
run keepout_narrow "$work/keepout_narrow.def" "extra    blockage on M3 at 158.272" fail

# An abstract whose APB pin sits one M5 track east
damage lef_pin_moved "$lef" lef '
    /^  PIN apb_sel$/ { inside = 1 }
    inside && /RECT/ { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); inside = 0 } { print }'
run lef_pin_moved "$work/lef_pin_moved.lef" "missing  pin apb_sel INPUT SIGNAL on M5" fail

# An abstract of another height
damage lef_size "$lef" lef '/^  SIZE / { $4 = "130.0" } { print }'
run lef_size "$work/lef_size.lef" "extra    die at 0.000 0.000 187.272 130.000" fail

# A DEF cut short inside its pins, and one that does not exist
head -c "$(( $(grep -b -m 1 '^PINS' "$def" | cut -d: -f1) + 5000 ))" "$def" > "$work/truncated.def"
run truncated "$work/truncated.def" "pin_table: section PINS has no end" fail
run absent "$work/absent.def" "absent.def does not exist" fail

exit $status
