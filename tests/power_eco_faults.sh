#!/usr/bin/env bash
# Damaged inputs that the power recovery's exception writer and stage must refuse, each with its
# own message
# Usage: power_eco_faults.sh PART CHANGES_TSV CONFIG WORK_DIR STAGE_COMMAND...
# PART is all, writer (the cases on the stage's list of changes) or stage (the cases that need only
# the start, which can run beside the stage). STAGE_COMMAND runs flow/power_eco.tcl with
# RESULTS_DIR and FUNC_SDC taken from the environment.
set -uo pipefail
part=$1 changes=$2 config=$3 work=$4
shift 4
case $part in
    all|writer|stage) ;;
    *) echo "power eco faults: no part $part (all, writer or stage)"; exit 1 ;;
esac
mkdir -p "$work"
failed=0

expect_refusal() {
    local name=$1 message=$2 log=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "power eco fault $name: FAIL, the damaged input was accepted ($log)"
        return 1
    fi
    if ! grep -qF "$message" "$log"; then
        echo "power eco fault $name: FAIL, refused without its own message:"
        tail -n 3 "$log"
        return 1
    fi
    echo "power eco fault $name: refused as expected ($message)"
}

# The exception writer, on doctored lists of changes
if [ "$part" != stage ]; then
    cp "$config" "$work/config.toml"
    tail -n +2 "$changes" > "$work/no_header.tsv"
    sed '2s/\t[^\t]*$/\thold_drive/' "$changes" > "$work/unknown_class.tsv"
    grep -v "^clkbuf_" "$changes" > "$work/no_clock.tsv"
    sed '2s/\t[^\t]*$//' "$changes" > "$work/short_row.tsv"
    for damaged in no_header unknown_class no_clock short_row; do
        cmp -s "$changes" "$work/$damaged.tsv" && { echo "power eco fault: doctoring $damaged changed nothing"; exit 1; }
    done
    expect_refusal no_header "has no header line" "$work/no_header.log" \
        python3 scripts/power_except.py "$work/no_header.tsv" "$work/config.toml" || failed=1
    expect_refusal unknown_class "names the unknown class hold_drive" "$work/unknown_class.log" \
        python3 scripts/power_except.py "$work/unknown_class.tsv" "$work/config.toml" || failed=1
    expect_refusal no_clock "resizes no clock tree buffer" "$work/no_clock.log" \
        python3 scripts/power_except.py "$work/no_clock.tsv" "$work/config.toml" || failed=1
    expect_refusal short_row "fields, not 4" "$work/short_row.log" \
        python3 scripts/power_except.py "$work/short_row.tsv" "$work/config.toml" || failed=1
    grep -v "^# Exceptions written by scripts/power_except.py" "$config" > "$work/no_marker.toml"
    expect_refusal no_marker "no exception list after the line" "$work/no_marker.log" \
        python3 scripts/power_except.py "$changes" "$work/no_marker.toml" || failed=1

fi

# The stage, on constraints whose clock is 40 ps faster than release 1.4 closed at: it must stop
# before any change, since the start already misses its margins. It reads the start from a
# folder of links, so that nothing of the real build is written.
if [ "$part" != writer ]; then
    mkdir -p "$work/results"
    for file in route.odb route.spef route_drc.rpt; do ln -sfn "$(realpath "$RESULTS_DIR/$file")" "$work/results/$file"; done
    sed 's/^\(create_clock -name clk_core -period \)674 /\1634 /' "$FUNC_SDC" > "$work/fast_clock.sdc"
    cmp -s "$FUNC_SDC" "$work/fast_clock.sdc" && { echo "power eco fault: the clock period was not found in $FUNC_SDC"; exit 1; }
    RESULTS_DIR=$work/results FUNC_SDC=$work/fast_clock.sdc expect_refusal fast_clock \
        "misses a margin in the func slow scene before any change" "$work/fast_clock.log" "$@" || failed=1
    [ -e "$work/results/eco.rpt" ] && { echo "power eco fault fast_clock: FAIL, the stage wrote a report before refusing"; failed=1; }

    # The stage, on a start whose extraction is scaled to 85%: the start meets its margins with some
    # room, the data cells take RVT and the large flops a smaller drive against that room, and the
    # extraction after routing must find the paths that then miss. A stronger scale breaks the start's
    # hold margin at FF, and a run of Vt swaps alone leaves nothing for the router, so the drive class
    # goes with the data class. This case runs a whole stage, about 14 minutes on four threads.
    mkdir -p "$work/optimistic"
    for file in route.odb route_drc.rpt; do ln -sfn "$(realpath "$RESULTS_DIR/$file")" "$work/optimistic/$file"; done
    awk '/^\*D_NET/ { $3 = $3 * 0.85 }
         /^\*(CAP|RES)$/ { scale = 1; print; next }
         /^\*(CONN|END)$/ { scale = 0 }
         scale && NF >= 3 { $NF = $NF * 0.85 }
         { print }' "$RESULTS_DIR/route.spef" > "$work/optimistic/route.spef"
    cmp -s "$RESULTS_DIR/route.spef" "$work/optimistic/route.spef" && { echo "power eco fault: scaling the extraction changed nothing"; exit 1; }
    RESULTS_DIR=$work/optimistic POWER_CLASSES="data_vt flop_drive" THREADS=4 expect_refusal optimistic_start \
        "power eco: after routing," "$work/optimistic.log" "$@" || failed=1
fi

echo "power eco faults: part $part done"
exit $failed
