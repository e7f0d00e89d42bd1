#!/usr/bin/env bash
# Damaged copies of a placed layout, each of which scripts/check_floorplan.tcl must fail
set -euo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/noise_cut_met}
layout=$results/place.odb
netlist=$results/synth.v
work=build/check/floorplan_faults
: "${CHECK_RUN:?names the command that runs a layout script}"
: "${PLATFORM_DIR:?}"
: "${FLOORPLAN_OUTLINE:?names the outline file of the configuration}"
export PLATFORM_DIR FLOORPLAN_OUTLINE LANES

for input in "$layout" "$netlist"; do
    if [[ ! -s $input ]]; then
        echo "ERROR: $input is missing" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Faults made by an edit of the database, and the target that each must fail
declare -A target=(
    [macro_unmirrored]=macro-orientation
    [macro_channel]=macro-pair-2
    [tower_pin_east]=pins-west
    [cell_in_keepout]=keepout-cells
    [broken_chain]=scan-coverage
    [flop_on_pclk]=chain-
    [scan_enable_cut]=scan-enable
    [wire_in_keepout]=keepout-wires
    [wire_on_m8]=layers-chip
    [rail_in_keepout]=keepout-wires
    [obstruction_missing]=keepout-obstruct
    [blockage_missing]=keepout-blockage
    [routing_layer_m8]=layers-database
)
if [[ ${LANES:-16} == 8 ]]; then
    target[macro_unflipped]=macro-orientation
fi
if [[ -f $FLOORPLAN_OUTLINE ]]; then
    target[die_widened]=outline-die
    target[macro_nudged]=macro-places
    target[pin_off_region]=pins-regions
fi
declare -A expected
for name in "${!target[@]}"; do
    FAULT=$name LAYOUT=$layout DAMAGED=$work/$name.odb $CHECK_RUN tests/floorplan_damage.tcl > "$work/$name.damage.log" 2>&1
    expected[$name]=$(sed -n 's/^expect: //p' "$work/$name.damage.log")
    if cmp -s "$layout" "$work/$name.odb" || [[ -z ${expected[$name]} ]]; then
        echo "ERROR: the damage for $name changed nothing" >&2
        exit 1
    fi
done

# Faults in the other inputs
settings=()
for script in flow/*.tcl; do
    if [[ $script == flow/place.tcl ]]; then
        sed 's/-signal M2-M7/-signal M2-M8/' "$script" > "$work/place.tcl"
        settings+=("$work/place.tcl")
    else
        settings+=("$script")
    fi
done
cmp -s flow/place.tcl "$work/place.tcl" && { echo "ERROR: the damage for settings_m8 changed nothing" >&2; exit 1; }
target[settings_m8]=layers-settings
expected[settings_m8]="place.tcl line 13 sets the top signal layer to M8, not M7"

# A committed outline does not follow the netlist, so a grown netlist tests the outline rule only.
if [[ ! -f $FLOORPLAN_OUTLINE ]]; then
    sed 's/^\( *\)DFFHQNx1_ASAP7_75t_R /\1DFFHQNx3_ASAP7_75t_R /' "$netlist" > "$work/synth_grown.v"
    cmp -s "$netlist" "$work/synth_grown.v" && { echo "ERROR: the damage for netlist_grown changed nothing" >&2; exit 1; }
    target[netlist_grown]=outline-area
    expected[netlist_grown]="synthesized cells and macros"
fi

head -c 10000000 "$layout" > "$work/truncated.odb"
target[truncated]=""
expected[truncated]=$work/truncated.odb

target[missing]=""
expected[missing]=$work/missing.odb

target[original]=""
expected[original]="check_floorplan: PASS"

# Checks
status=0
for name in $(printf '%s\n' "${!target[@]}" | sort); do
    case $name in
        settings_m8|netlist_grown|original) damaged=$layout ;;
        *) damaged=$work/$name.odb ;;
    esac
    set +e
    LAYOUT=$damaged \
    NETLIST=$([[ $name == netlist_grown ]] && echo "$work/synth_grown.v" || echo "$netlist") \
    FLOW_SETTINGS=$([[ $name == settings_m8 ]] && echo "${settings[*]}" || echo flow/*.tcl) \
        $CHECK_RUN scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    rc=$?
    set -e
    failed=$(grep -c '^FAIL' "$work/$name.log" || true)
    if [[ $name == original ]]; then
        ok=$([[ $rc == 0 && $failed == 0 ]] && echo yes || true)
    else
        ok=$([[ $rc != 0 ]] && ! grep -q '^check_floorplan: PASS' "$work/$name.log" && echo yes || true)
        if [[ -n ${target[$name]} ]] && ! grep -q "^FAIL ${target[$name]}" "$work/$name.log"; then ok=; fi
    fi
    grep -qF -- "${expected[$name]}" "$work/$name.log" || ok=
    if [[ $ok == yes ]]; then
        printf '%-20s ok    exit %s, %s failed targets\n' "$name" "$rc" "$failed"
    else
        printf '%-20s WRONG exit %s, %s failed targets, expected %s: %s\n' "$name" "$rc" "$failed" \
            "${target[$name]:-an error}" "${expected[$name]}"
        status=1
    fi
done
rm -f "$work"/*.odb
exit $status
