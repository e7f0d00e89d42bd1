#!/usr/bin/env bash
# Shows scripts/metal_eco_changes.py reading a metal-only ECO's two final DEFs, and finding what
# damaged copies of the final DEF changed: a moved cell, a wire on M8, and nothing at all
set -uo pipefail
cd "$(dirname "$0")/.."
start=${1:?start DEF}
final=${2:?final DEF}
lef=${3:?technology LEF}
work=${4:-build/check/metal_eco_changes_faults}
stack="V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad"
mkdir -p "$work"
failed=0
passed=0

changes() {
    python3 scripts/metal_eco_changes.py "$1" "$2" --lef "$lef" --layers $stack \
        --nets "$work/$3.csv" --summary "$work/$3.txt" > "$work/$3.log" 2>&1
}
judge() {
    local name=$1 status=$2 expected=$3 file=$4
    if [[ $expected == fail* && $status -eq 0 ]]; then
        echo "FAIL $name: the comparison passed"
        failed=$((failed + 1))
    elif [[ $expected != fail* && $status -ne 0 ]]; then
        echo "FAIL $name: the comparison stopped: $(tail -n 1 "$work/$name.log")"
        failed=$((failed + 1))
    elif ! grep -Eq "${expected#fail }" "$file"; then
        echo "FAIL $name: no line matching '${expected#fail }' in $file"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -E "${expected#fail }" "$file" | head -1)"
        passed=$((passed + 1))
    fi
}

changes "$start" "$final" original
judge original $? "^layers unchanged V0 V7 M8 V8 M9 V9 Pad$" "$work/original.txt"

changes "$start" "$start" same
judge same $? "^nets changed 0: " "$work/same.txt"

# One filler cell moved by a site
python3 - "$final" "$work/moved.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"(- FILLER\S* \S+ \+ SOURCE DIST \+ PLACED \( )(\d+)", text)
if not match:
    sys.exit("no filler cell in the final DEF")
open(sys.argv[2], "w").write(text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):])
PYTHON
changes "$start" "$work/moved.def" moved
judge moved $? "fail cells differ in master or place" "$work/moved.log"

# A wire on M8 added to the first routed net
awk '!done && /\+ ROUTED M2/ { sub(/\+ ROUTED M2/, "+ ROUTED M8 ( 10000 10000 ) ( 20000 * )\n      NEW M2"); done = 1 } { print }' \
    "$final" > "$work/m8.def"
changes "$start" "$work/m8.def" m8
judge m8 $? "^layers changed .*M8" "$work/m8.txt"

# A via that no LEF or DEF defines
awk '!done && / VIA23$/ { sub(/ VIA23$/, " VIA_NOWHERE"); done = 1 } { print }' "$final" > "$work/via.def"
changes "$start" "$work/via.def" via
judge via $? "fail via VIA_NOWHERE is not defined" "$work/via.log"

rm -f "$work"/*.def
echo "change list faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
