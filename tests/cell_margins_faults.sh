#!/usr/bin/env bash
# Doctored inputs that the cell margin session and its join must refuse, each with its own message
set -uo pipefail
cd "$(dirname "$0")/.."

sessions=${1:?names the folder of a passing cell-margins run}
: "${CHECK_RUN:?names the command that runs a layout script}"
: "${MARGIN_DATABASE:?}" "${MARGIN_SPEF:?}" "${MARGIN_CONSTRAINTS:?}" "${PLATFORM_DIR:?}"
export MARGIN_CORNER=SS MARGIN_MODE=func
work=$sessions/fault
rm -rf "$work"
mkdir -p "$work"
status=0

report() {
    local name=$1 message=$2 code=$3 log=$4
    if [[ $code == 0 ]]; then
        echo "FAIL $name: the doctored input passed ($log)"
        status=1
    elif ! grep -qF "$message" "$log"; then
        echo "FAIL $name: no line with '$message' ($log)"
        status=1
    else
        echo "ok   $name: $(grep -m 1 -F "$message" "$log")"
    fi
}

# A session on doctored inputs, given as VARIABLE=VALUE words
session() {
    local name=$1 message=$2
    shift 2
    env MARGIN_OUT="$work/$name" "$@" $CHECK_RUN "${SCRIPT:-flow/cell_margins.tcl}" > "$work/$name.log" 2>&1
    report "$name" "$message" $? "$work/$name.log"
}

# A join of a copy of the sessions, in which the named files are real copies for doctoring
join_copy() {
    local name=$1
    shift
    mkdir -p "$work/$name"
    for file in "$sessions"/*_*.{cells,clock,figures}.tsv "$sessions"/*_*.clock.rpt; do
        ln -s "$(realpath "$file")" "$work/$name/$(basename "$file")"
    done
    for file in "$@"; do
        rm "$work/$name/$file"
        cp "$sessions/$file" "$work/$name/$file"
    done
}

expect_join() {
    local name=$1 message=$2
    python3 scripts/cell_margins.py "$work/$name" > "$work/$name.log" 2>&1
    report "$name" "$message" $? "$work/$name.log"
}

python3 scripts/cell_margins.py "$sessions" --out "$work" > "$work/intact.log" 2>&1 \
    || { echo "FAIL: the intact sessions do not pass ($work/intact.log)"; exit 1; }

# Sessions
session missing_spef "cell margins: SS func: no file $work/none.spef" MARGIN_SPEF="$work/none.spef"

mkdir -p "$work/empty_platform/lib/NLDM"
session no_liberty "cell margins: no SS Liberty for INVBUF RVT" PLATFORM_DIR="$work/empty_platform"

# The constraints without their port budgets, which are what propagates the clocks
mkdir -p "$work/ideal"
sed '/^# Port budgets/,$d' "$MARGIN_CONSTRAINTS/func.sdc" > "$work/ideal/func.sdc"
session ideal_clocks "cell margins: SS func: clk_core is not propagated" MARGIN_CONSTRAINTS="$work/ideal"

SCRIPT=tests/cell_margins_damage.tcl session unset_slack "cell margins: SS func: the worst max slack of the cells is" \
    FAULT=unset_slack
SCRIPT=tests/cell_margins_damage.tcl session unread_report "cell margins: SS func: cannot read 'report_worst_slack -max'" \
    FAULT=unread_report
SCRIPT=tests/cell_margins_damage.tcl session no_limits "cell margins: report_check_types -max_slew lists no pin" \
    FAULT=no_limits

# Joins
mkdir -p "$work/missing_session"
for file in "$sessions"/*_*.{cells,clock,figures}.tsv "$sessions"/*_*.clock.rpt; do
    [[ $(basename "$file") == FF_shift.* ]] || ln -s "$(realpath "$file")" "$work/missing_session/$(basename "$file")"
done
expect_join missing_session "cell_margins: $work/missing_session/FF_shift.figures.tsv is missing"

join_copy no_key SS_shift.figures.tsv
sed -i '/^worst_min\t/d' "$work/no_key/SS_shift.figures.tsv"
expect_join no_key "cell_margins: SS_shift: $work/no_key/SS_shift.figures.tsv holds no worst_min"

join_copy lost_row TT_func.cells.tsv
sed -i '1000d' "$work/lost_row/TT_func.cells.tsv"
expect_join lost_row "cell_margins: TT_func: 63587 cell rows, the session wrote 63588"

# The cells on the worst setup paths of SS func carry 5 ps more than the tool found
join_copy disagree SS_func.cells.tsv
worst=$(awk -F'\t' '$1 == "worst_max" { print $2 }' "$sessions/SS_func.figures.tsv")
awk -F'\t' -v OFS='\t' -v worst="$worst" 'NR > 1 && $5 != "-" && $5 < worst + 5 { $5 = sprintf("%.2f", $5 + 5) } 1' \
    "$sessions/SS_func.cells.tsv" > "$work/disagree/SS_func.cells.tsv"
expect_join disagree "cell_margins: SS_func: the per-cell minimum setup_ps is"

join_copy other_instances TT_func.cells.tsv TT_func.figures.tsv
sed -i '1000d' "$work/other_instances/TT_func.cells.tsv"
sed -i 's/^cells\t63588$/cells\t63587/' "$work/other_instances/TT_func.figures.tsv"
expect_join other_instances "cell_margins: TT_func and SS_func differ in 1 instances"

join_copy other_master FF_func.cells.tsv
awk -F'\t' -v OFS='\t' 'NR == 1000 { $2 = "INVx3_ASAP7_75t_R" } 1' "$sessions/FF_func.cells.tsv" > "$work/other_master/FF_func.cells.tsv"
expect_join other_master "in FF_func and"

join_copy no_arrival SS_func.clock.tsv
awk -F'\t' -v OFS='\t' '$3 == "register" && $5 == "clk_core" && !done { $8 = "-"; done = 1 } 1' \
    "$sessions/SS_func.clock.tsv" > "$work/no_arrival/SS_func.clock.tsv"
expect_join no_arrival "cell_margins: SS_func: clk_core has registers without a propagated arrival"

join_copy foreign_driver SS_func.cells.tsv
awk -F'\t' -v OFS='\t' 'NR > 1 && $3 != "-" && $16 != "port" && !done { $16 = "_060263_"; done = 1 } 1' \
    "$sessions/SS_func.cells.tsv" > "$work/foreign_driver/SS_func.cells.tsv"
expect_join foreign_driver "cell_margins: SS_func: 1 clock tree cells are fed by cells outside the tree"

exit $status
