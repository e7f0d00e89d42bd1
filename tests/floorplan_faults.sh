#!/usr/bin/env bash
# Damaged copies of a placed DEF, each of which scripts/check_floorplan.py must fail
set -euo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/noise_cut_met}
placed=$results/place.def
netlist=$results/synth.v
work=build/check/faults
python=${PYTHON_EXE:-python3}
check="$python scripts/check_floorplan.py"

for input in "$placed" "$netlist"; do
    if [[ ! -s $input ]]; then
        echo "ERROR: $input is missing" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# Die and units, for coordinates in the keep-out
read -r die_right < <(awk '/^DIEAREA/ { print $7; exit }' "$placed")
read -r dbu < <(awk '/^UNITS DISTANCE MICRONS/ { print $4; exit }' "$placed")
keepout_x=$((die_right - 15 * dbu))
keepout_y=$((10 * dbu))

declare -A expected arguments

# Macro A of pair 1 not mirrored
sed 's/^\(    - g_channel\\\[1\\\]\.u_channel\.u_macro_a\.u_macro fakeram_256x64 .*\) FN ;$/\1 N ;/' \
    "$placed" > "$work/macro_unmirrored.def"
expected[macro_unmirrored]="FAIL macros: macro g_channel[1].u_channel.u_macro_a.u_macro (A of pair 1) is N with pins facing west, not mirrored (FN)"

# A tower pin moved to the east edge, at the same height
awk -v right="$die_right" '
    /^    - tower_data\[5\] / { pin = 1 }
    pin && /\+ PLACED \(/ { $4 = right - $4; pin = 0; $0 = "        " $0 }
    { print }' "$placed" > "$work/tower_pin_east.def"
expected[tower_pin_east]="FAIL pins: pin tower_data[5] is on the east edge, not the west edge"

# A standard cell moved into the keep-out
awk -v x="$keepout_x" -v y="$keepout_y" -v names="$work/cell_in_keepout.name" '
    /^COMPONENTS / { components = 1 }
    components && !done && /_ASAP7_75t_[RLS]+ .*\+ PLACED \(/ && !/TAPCELL/ {
        for (field = 1; field <= NF; field++) if ($field == "PLACED") break
        $(field + 2) = x; $(field + 3) = y
        $0 = "    " $0
        print $2 " (" $3 ")" > names
        done = 1
    }
    { print }' "$placed" > "$work/cell_in_keepout.def"
expected[cell_in_keepout]="FAIL keepout: instance $(tr -d '\\' < "$work/cell_in_keepout.name") overlaps the keep-out"

# A chain cut: one flop's SI taken off the net of the flop before it
awk -v names="$work/broken_chain.names" '
    /^NETS / { nets = 1 }
    nets && !done && / QN \)/ && / SI \)/ {
        match($0, /\( [^ ]+ QN \)/); previous = substr($0, RSTART + 2, RLENGTH - 7)
        match($0, /\( [^ ]+ SI \)/); cut = substr($0, RSTART + 2, RLENGTH - 7)
        if (previous != cut) {
            $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH + 1)
            print previous > names; print cut > names
            done = 1
        }
    }
    { print }' "$placed" > "$work/broken_chain.def"
mapfile -t cut_flops < <(tr -d '\\' < "$work/broken_chain.names")
expected[broken_chain]="breaks after ${cut_flops[0]}: its output reaches neither a scan input nor scan_out["

# A clk_core flop moved onto the pclk port
flop=$(awk '/^    - g_[^ ]+ SDFH/ { print $2; exit }' "$placed")
flop="$flop" awk '
    BEGIN { pin = "( " ENVIRON["flop"] " CLK ) "; head = "    - pclk ( PIN pclk ) " }
    /^NETS / { nets = 1 }
    nets && (at = index($0, pin)) { $0 = substr($0, 1, at - 1) substr($0, at + length(pin)) }
    nets && index($0, head) == 1 { $0 = head pin substr($0, length(head) + 1) }
    { print }' "$placed" > "$work/flop_on_pclk.def"
expected[flop_on_pclk]="$(tr -d '\\' <<< "$flop") is clocked by pclk, not clk_core"

# A signal wire on M2 through the keep-out
awk -v x="$keepout_x" -v y="$keepout_y" '
    /^    - scan_en \( PIN scan_en \)/ { sub(/ ;$/, " + ROUTED M2 ( " x - 5000 " " y " ) ( " x + 5000 " * ) ;") }
    { print }' "$placed" > "$work/wire_in_keepout.def"
expected[wire_in_keepout]="FAIL keepout: signal wire of scan_en on M2 enters the keep-out"

# A signal wire and via on M8
awk -v x="$dbu" '
    /^    - scan_en \( PIN scan_en \)/ {
        sub(/ ;$/, " + ROUTED M8 ( " 20 * x " " 20 * x " ) ( * " 40 * x " ) NEW M7 ( " 20 * x " " 20 * x " ) VIA78 ;")
    }
    { print }' "$placed" > "$work/wire_on_m8.def"
expected[wire_on_m8]="FAIL layers: 2 signal wires or vias on M8, which belongs to the chip"

# An M1 rail into the keep-out
awk -v x="$keepout_x" -v y="$dbu" '
    /^SPECIALNETS / { special = 1 }
    special && !done && /\+ ROUTED / { print; print "      NEW M1 18 + SHAPE FOLLOWPIN ( " x - 20000 " " y " ) ( " x + 10000 " " y " )"; done = 1; next }
    { print }' "$placed" > "$work/rail_in_keepout.def"
expected[rail_in_keepout]="FAIL keepout: supply wire of VDD on M1 enters the keep-out"

# The M3 routing obstruction left out
grep -v '^    - LAYER M3 RECT' "$placed" > "$work/obstruction_missing.def"
expected[obstruction_missing]="FAIL keepout: no routing obstruction on M3 covers the keep-out"

# Flow settings with M8 as the top signal layer
sed 's/-signal M2-M7/-signal M2-M8/' flow/place.tcl > "$work/place_m8.tcl"
cp "$placed" "$work/settings_m8.def"
arguments[settings_m8]="$work/place_m8.tcl"
expected[settings_m8]="sets the top signal layer to M8, not M7"

# A netlist that grew after the floorplan (larger flops)
sed 's/^\( *\)DFFHQNx1_ASAP7_75t_R /\1DFFHQNx3_ASAP7_75t_R /' "$netlist" > "$work/synth_grown.v"
cp "$placed" "$work/netlist_grown.def"
expected[netlist_grown]="FAIL outline: core area"

# A DEF cut short
head -n 100000 "$placed" > "$work/truncated.def"
expected[truncated]="FAIL input: InputError: "

# The original
cp "$placed" "$work/original.def"
expected[original]="check_floorplan: PASS"

# Each damage must have changed its input
for name in "${!expected[@]}"; do
    [[ $name == original ]] && continue
    case $name in
        settings_m8) changed=$(cmp -s flow/place.tcl "$work/place_m8.tcl" || echo yes) ;;
        netlist_grown) changed=$(cmp -s "$netlist" "$work/synth_grown.v" || echo yes) ;;
        *) changed=$(cmp -s "$placed" "$work/$name.def" || echo yes) ;;
    esac
    if [[ $changed != yes ]]; then
        echo "ERROR: the damage for $name changed nothing" >&2
        exit 1
    fi
done

# Runs, four at a time
run() {
    local name=$1 netlist_file=$netlist
    [[ $name == netlist_grown ]] && netlist_file=$work/synth_grown.v
    set +e
    # shellcheck disable=SC2086
    $check "$work/$name.def" ${arguments[$name]:-} --netlist "$netlist_file" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}
for name in "${!expected[@]}"; do
    while (( $(jobs -rp | wc -l) >= 4 )); do wait -n; done
    run "$name" &
done
wait

# Verdicts
status=0
for name in $(printf '%s\n' "${!expected[@]}" | sort); do
    rc=$(cat "$work/$name.rc")
    failures=$(grep -c '^FAIL' "$work/$name.log" || true)
    if [[ $name == original ]]; then
        ok=$([[ $rc == 0 && $failures == 0 ]] && grep -qF "${expected[$name]}" "$work/$name.log" && echo yes || true)
    else
        ok=$([[ $rc != 0 ]] && grep -qF "${expected[$name]}" "$work/$name.log" && echo yes || true)
    fi
    if [[ $ok == yes ]]; then
        printf '%-20s ok    exit %s, %s failed items\n' "$name" "$rc" "$failures"
    else
        printf '%-20s WRONG exit %s, %s failed items, expected: %s\n' "$name" "$rc" "$failures" "${expected[$name]}"
        status=1
    fi
done
echo "floorplan faults: $((SECONDS - started)) s"
exit $status
