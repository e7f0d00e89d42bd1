#!/usr/bin/env bash
# Damaged copies of a layout's abstract and final DEF, each of which the boundary comparison with
# the intact files must refuse with its own message. The intact copy must pass first.
# Usage: abstract_faults.sh LEF DEF WORK_DIR
set -uo pipefail
lef=${1:?abstract LEF} def=${2:?final DEF} work=${3:?folder for the damaged copies}
compare="python3 scripts/compare_abstracts.py"
rm -rf "$work"
mkdir -p "$work"
failed=0

check() {
    local name=$1 message=$2 damaged_lef=$3 damaged_def=$4
    if cmp -s "$lef" "$damaged_lef" && cmp -s "$def" "$damaged_def"; then
        echo "abstract fault $name: FAIL, the damage changed nothing"
        return 1
    fi
    if $compare "$lef" "$damaged_lef" --reference-def "$def" --derivative-def "$damaged_def" > "$work/$name.out" 2>&1; then
        echo "abstract fault $name: FAIL, the damaged copy was accepted"
        return 1
    fi
    if ! grep -q "$message" "$work/$name.out"; then
        echo "abstract fault $name: FAIL, refused without its own message:"
        head -n 2 "$work/$name.out"
        return 1
    fi
    echo "abstract fault $name: refused as expected ($(head -n 1 "$work/$name.out" | cut -c 1-110))"
}

cp "$lef" "$work/intact.lef"
cp "$def" "$work/intact.def"
if ! $compare "$lef" "$work/intact.lef" --reference-def "$def" --derivative-def "$work/intact.def" > "$work/intact.out" 2>&1; then
    echo "abstract faults: the intact copy was refused"; cat "$work/intact.out"; exit 1
fi

# A pin moved by one track, a pin gone, a pin on another layer, an input turned output
awk '/^  PIN scan_in\[0\]$/ { pin = 1 } pin && /^ *RECT / { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); pin = 0 } { print }' \
    "$lef" > "$work/moved.lef"
check moved "pin scan_in\[0\]: 1 shapes only in" "$work/moved.lef" "$def" || failed=1
awk '/^  PIN result_valid$/ { skip = 1 } !skip { print } /^  END result_valid$/ { skip = 0 }' "$lef" > "$work/missing.lef"
check missing "pin result_valid missing" "$work/missing.lef" "$def" || failed=1
awk '/^  PIN tower_data\[5\]$/ { pin = 1 } pin && /LAYER/ { sub(/LAYER M[0-9]/, "LAYER M3"); pin = 0 } { print }' "$lef" > "$work/layer.lef"
check layer "pin tower_data\[5\]: 1 shapes only in" "$work/layer.lef" "$def" || failed=1
awk '/^  PIN apb_sel$/ { pin = 1 } pin && /DIRECTION/ { sub(/INPUT/, "OUTPUT"); pin = 0 } { print }' "$lef" > "$work/direction.lef"
check direction "pin apb_sel: INPUT SIGNAL in" "$work/direction.lef" "$def" || failed=1

# The outline and the keep-out
sed 's/^\(  SIZE \)\([0-9.]*\) BY/\1187.488 BY/' "$lef" > "$work/size.lef"
check size "size 187.272 x 128.52 in" "$work/size.lef" "$def" || failed=1
grep -v "^    - PLACEMENT RECT" "$def" > "$work/no_keepout.def"
check keepout "blockages differ: 1 only in" "$lef" "$work/no_keepout.def" || failed=1
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 129000 ) ;/' "$def" > "$work/die.def"
check die "die area ( 0 0 ) ( 187272 128520 ) in" "$lef" "$work/die.def" || failed=1

exit $failed
