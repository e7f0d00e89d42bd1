#!/usr/bin/env bash
# Damaged copies of the hand-off views, each of which the view check must refuse with its own message
set -euo pipefail

handoff=$1
facts=$2
work=$3
views=$4

rm -rf "$work"
mkdir -p "$work"
failed=0

# A copy of the hand-off and its timing facts, with one file replaced by the damaged one
prepare() {
    local name=$1
    mkdir -p "$work/$name/views" "$work/$name/facts"
    for file in "$handoff"/*; do ln -s "$(realpath "$file")" "$work/$name/views/"; done
    cp "$facts"/*.tcl "$work/$name/facts/"
}

# The check must fail, and with the expected message
expect() {
    local name=$1 message=$2
    local log=$work/$name/check.log
    if HANDOFF_DIR=$work/$name/views CHECK_FACTS_DIR=$work/$name/facts $OPENROAD_RUN scripts/check_views.tcl > "$log" 2>&1; then
        echo "views fault $name: FAIL, the damaged copy passed ($log)"
        failed=1
    elif grep -qF "$message" "$log"; then
        echo "views fault $name: pass, refused as expected:"
        grep -m 1 -F "$message" "$log"
    else
        echo "views fault $name: FAIL, the check failed without the expected message ($log)"
        failed=1
    fi
}

# Replace a view with an edited copy, which must differ from it
damage() {
    local name=$1 file=$2
    shift 2
    rm "$work/$name/views/$file"
    "$@" < "$handoff/$file" > "$work/$name/views/$file"
    if cmp -s "$handoff/$file" "$work/$name/views/$file"; then
        echo "views fault $name: FAIL, the edit changed nothing in $file"
        exit 1
    fi
}

# Liberty view without the apb_ready pin
prepare liberty_port
damage liberty_port noise_cut_met_func_ss.lib awk '/^    pin\("apb_ready"\) \{/ { skip = 1 } !skip { print } skip && /^    \}/ { skip = 0 }'
expect liberty_port "noise_cut_met_func_ss.lib lacks port apb_ready"

# Abstract with the VDD straps on M6
prepare supply_layer
damage supply_layer noise_cut_met.lef awk '/^  PIN VDD/ { supply = 1 } supply && /LAYER M7/ { sub(/M7/, "M6") } /^  END VDD/ { supply = 0 } { print }'
expect supply_layer "supply pin VDD is on M6"

# Abstract without the M3 obstructions over the keep-out
prepare keepout
damage keepout noise_cut_met.lef awk -v left="$(awk '/^  SIZE/ { print $2 - 30 }' "$handoff/noise_cut_met.lef")" '
    /^  OBS/ { obstruction = 1 }
    obstruction && /LAYER/ { layer = $2 }
    obstruction && layer == "M3" && /RECT/ && $4 > left && $3 < 30 { next }
    { print }'
expect keepout "the keep-out is only"

# Port timing of a damaged view in its wrapper, in place of the check's own
retime() {
    local name=$1 mode=$2 corner=$3
    CHECK_SIDE=model CHECK_MODE=$mode CHECK_CORNER=$corner HANDOFF_DIR=$work/$name/views \
        CHECK_FACTS=$work/$name/facts/model_${mode}_$corner.tcl CHECK_FLAT_FACTS=$work/$name/facts/flat_${mode}_$corner.tcl \
        $STA_RUN scripts/check_views_timing.tcl > "$work/$name/model_${mode}_$corner.log" 2>&1 \
        || { echo "views fault $name: FAIL, the damaged view could not be timed ($work/$name/model_${mode}_$corner.log)"; exit 1; }
}

# Fast functional view with a negative output transition
prepare transition
damage transition noise_cut_met_func_ff.lib awk '!done && /^ *rise_transition\(/ { table = 1 }
    table && /values\("/ { sub(/values\("/, "values(\"-"); table = 0; done = 1 } { print }'
expect transition "noise_cut_met_func_ff.lib has 1 negative transition values"

# The views as release 1.0 wrote them, without margins, in every mode and corner
prepare unmargined
for mode in func shift; do
    for corner in ss ff; do
        damage unmargined noise_cut_met_${mode}_$corner.lib cat "$views/noise_cut_met_${mode}_${corner}_unmargined.lib"
        retime unmargined $mode $corner
    done
done
expect unmargined "better than flat timing, more than the"

# The slow functional view with the setup margin of tower_valid dropped
prepare setup_margin
damage setup_margin noise_cut_met_func_ss.lib \
    tclsh tests/view_damage.tcl /dev/stdin tower_valid setup_rising restore "$views/noise_cut_met_func_ss_unmargined.lib"
retime setup_margin func ss
expect setup_margin "tower_valid setup (register) in func SS: the view reads"

# The fast shift view with 40 ps more setup on tower_data[5], more pessimism than the stated
prepare pessimism
damage pessimism noise_cut_met_shift_ff.lib tclsh tests/view_damage.tcl /dev/stdin "tower_data[5]" setup_rising shift 40
retime pessimism shift ff
expect pessimism "reads a setup bit of the tower ports"

exit $failed
