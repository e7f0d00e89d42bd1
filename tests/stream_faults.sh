#!/usr/bin/env bash
# Damaged copies of a result stream log, each of which the comparison with the intact log must
# refuse with the message given. An intact copy must pass first, so that a comparison that
# refuses everything cannot count as having found the damage.
set -euo pipefail
log=${1:?result stream log of a passing run}
work=${2:?folder for the damaged copies}
compare="python3 scripts/compare_result_streams.py"

results=$(grep -vc "^end " "$log" || true)
if [ "$results" -lt 6 ]; then
    echo "stream faults: $log holds $results results, at least 6 are needed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Damage, message
faults=(
    "word#NR == 4 { \$2 = substr(\$2, 1, length(\$2) - 1) (substr(\$2, length(\$2)) == \"0\" ? \"1\" : \"0\") } { print }#result 3 at cycle [0-9]*: word"
    "missing#NR == 5 { next } /^end / { \$3 = \$3 - 1 } { print }#results in derivative against $results in reference"
    "shifted#NR == 6 { \$1 = \$1 + 1 } { print }#shifted by +1"
    "empty#0#empty log"
    "cut#/^end / { next } { print }#cut short"
    "silent#/^end / { \$3 = 0; print }#no result in the log"
)

failed=0
cp "$log" "$work/intact.stream"
if ! $compare "$log" "$work/intact.stream" --run intact > "$work/intact.out" 2>&1; then
    echo "stream fault intact: the intact copy was refused ($work/intact.out)"
    failed=1
fi

for fault in "${faults[@]}"; do
    IFS='#' read -r name program message <<< "$fault"
    copy=$work/$name.stream
    awk "$program" "$log" > "$copy"
    if cmp -s "$log" "$copy"; then
        echo "stream fault $name: the damage changed nothing"
        failed=1
        continue
    fi
    out=$work/$name.out
    if $compare "$log" "$copy" --run "$name" > "$out" 2>&1; then
        echo "stream fault $name: the damaged log passed"
        failed=1
    elif ! grep -q "$message" "$out"; then
        echo "stream fault $name: refused without '$message' ($out)"
        failed=1
    else
        echo "stream fault $name: refused as expected: $(grep -m 1 "$message" "$out")"
    fi
done
exit $failed
