#!/usr/bin/env bash
# Shows frozen_compare.py failing on damaged copies of a final DEF
set -uo pipefail
start=$1
final=$2
work=build/check/frozen_compare
mkdir -p "$work"
status=0

expect() {
    local name=$1 message=$2
    if python3 scripts/frozen_compare.py "$start" "$work/$name.def" > "$work/$name.log"; then
        echo "FAIL $name: the comparison passed on a damaged DEF"
        status=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "FAIL $name: no line with '$message'"
        status=1
    else
        echo "ok   $name"
    fi
}

# the first placed standard cell one site to the east
awk '/^COMPONENTS/ { inside = 1 } inside && !done && /PLACED \( [0-9]+ [0-9]+ \)/ && !/FILLER/ {
    match($0, /PLACED \( [0-9]+/); x = substr($0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [0-9]+/, "PLACED ( " x + 54); done = 1 } 1' \
    "$final" > "$work/moved.def"
expect moved "cells moved 1, at most 0"

# a taller die
sed -E 's/^(DIEAREA \( 0 0 \) \( [0-9]+ )[0-9]+/\1999999/' "$final" > "$work/outline.def"
expect outline "outline changed"

# two pins swapped in their order
python3 - "$final" "$work/pin_order.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"\n    - tower_data\[0\] .*?;\n", text, re.S)
second = re.search(r"\n    - tower_data\[1\] .*?;\n", text, re.S)
assert first and second
a, b = first.group(0), second.group(0)
text = text.replace(a, "\0A").replace(b, a).replace("\0A", b)
open(sys.argv[2], "w").write(text)
PYTHON
expect pin_order "pins changed"

exit $status
