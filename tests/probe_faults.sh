#!/usr/bin/env bash
# Faults whose only effect is a clock edge or a macro write that the ports never show. Each is
# made in a copy of the RTL, and the bench with its probes must refuse it with the message given.
set -euo pipefail
work=${1:?folder for the faulty copies}

faults=(
    "accumulate#region_statistics.sv#.enable      (sum_valid & ~sum_last),#.enable      (sum_valid),#partial#statistics running sums clocked"
    "drain#noise_cut_met.sv#end else if (drain_count != '0) begin#end else if ((drain_count | 7'd4) != '0) begin#idle#datapath clock running"
    "write#tower_input.sv#assign channel_write[2] = beat_valid & beat_index[0];#assign channel_write[2] = 1'b1;#partial#written"
)

failed=0
for fault in "${faults[@]}"; do
    IFS='#' read -r name file original changed run message <<< "$fault"
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"

    # Literal replacement, exactly once
    python3 - "$copy/$file" "$original" "$changed" <<'PY'
import sys
path, original, changed = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: '{original}' found {text.count(original)} times")
open(path, "w").write(text.replace(original, changed))
PY

    log=$work/$name.log
    $BENCH_SIM "$copy"/*.sv $BENCH_TB +test=$run +period_ns=$BENCH_PERIOD_NS > "$log" 2>&1 || true
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        echo "probe fault $name: passed test=$run"
        failed=1
    elif ! grep -q "BENCH ERROR.*$message" "$log"; then
        echo "probe fault $name: failed without '$message' ($log)"
        failed=1
    else
        echo "probe fault $name: refused by test=$run as expected"
    fi
done
exit $failed
