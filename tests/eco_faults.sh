#!/usr/bin/env bash
# Damaged inputs that the ECO's cone copy must refuse, each with its own message
# Usage: eco_faults.sh FROZEN_SYNTH PATCHED_SYNTH DATABASE_NETLIST WORK_DIR LIBERTY...
set -uo pipefail
frozen=$1 patched=$2 database=$3 work=$4
shift 4
mkdir -p "$work"

run_case() {
    local name=$1 frozen_netlist=$2 patched_netlist=$3 database_netlist=$4 message=$5
    shift 5
    if python3 scripts/eco_cones.py "$frozen_netlist" "$patched_netlist" --database "$database_netlist" \
        --liberty "$@" --edits "$work/$name.tcl" --report "$work/$name.rpt" > "$work/$name.log" 2>&1; then
        echo "eco fault $name: FAIL, the damaged input was accepted"
        return 1
    fi
    if ! grep -qF "$message" "$work/$name.log"; then
        echo "eco fault $name: FAIL, refused without its own message:"
        tail -n 3 "$work/$name.log"
        return 1
    fi
    echo "eco fault $name: refused as expected ($message)"
}

failed=0

# The database has lost the clock gate whose enable the patch changes
gate=$(python3 scripts/eco_cones.py "$frozen" "$patched" --database "$database" --liberty "$@" \
    --edits "$work/intact.tcl" --report "$work/intact.rpt" > "$work/intact.log" 2>&1 \
    && sed -n '/^set eco_registers_changed {/,/^}/p' "$work/intact.tcl" | sed -n '2s/^ *{{\([^}]*\)}.*/\1/p')
if [ -z "$gate" ]; then
    echo "eco fault: the intact inputs gave no changed register to damage ($work/intact.log)"
    exit 1
fi
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); name = re.escape(sys.argv[2]); \
sys.stdout.write(re.sub(r"\\?" + name + r"(?=\s)", "renamed_by_fault", text))' "$database" "$gate" > "$work/database_missing.v"
cmp -s "$database" "$work/database_missing.v" && { echo "eco fault: damage of $gate changed nothing"; exit 1; }
run_case missing_register "$frozen" "$patched" "$work/database_missing.v" \
    "changed register $gate of the patched netlist is not in the database" "$@" || failed=1

# The patched netlist has lost a register of the frozen one under its name
register='u_registers.error_flags[0]$_DFFE_PP_'
python3 -c 'import sys; text = open(sys.argv[1]).read(); \
sys.stdout.write(text.replace("\\" + sys.argv[2] + " ", "\\u_registers.error_flags_renamed$_DFFE_PP_ "))' \
    "$patched" "$register" > "$work/patched_renamed.v"
cmp -s "$patched" "$work/patched_renamed.v" && { echo "eco fault: renaming $register changed nothing"; exit 1; }
run_case renamed_register "$frozen" "$work/patched_renamed.v" "$database" \
    "register $register has no partner in the patched netlist" "$@" || failed=1

exit $failed
