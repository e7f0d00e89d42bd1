#!/usr/bin/env bash
# Shows scripts/check_vt_share.tcl failing on a copy of a layout whose cells are all SLVT
set -uo pipefail
cd "$(dirname "$0")/.."
layout=${1:-build/noise_cut_met/final.odb}
work=build/check/vt_share
: "${CHECK_RUN:?names the command that runs a layout script}"
: "${PLATFORM_DIR:?}"
export PLATFORM_DIR
mkdir -p "$work"

LAYOUT=$layout DAMAGED=$work/all_slvt.odb $CHECK_RUN tests/vt_share_damage.tcl > "$work/all_slvt.damage.log" 2>&1 ||
    { echo "FAIL all_slvt: the damaged copy was not written"; exit 1; }
if LAYOUT=$work/all_slvt.odb $CHECK_RUN scripts/check_vt_share.tcl > "$work/all_slvt.log" 2>&1; then
    echo "FAIL all_slvt: the check passed on an all-SLVT layout"
    exit 1
fi
grep -q "^FAIL SLVT share over its limit" "$work/all_slvt.log" || { echo "FAIL all_slvt: no over-limit line"; exit 1; }
rm -f "$work/all_slvt.odb"
echo "ok   all_slvt"

LAYOUT=$layout $CHECK_RUN scripts/check_vt_share.tcl > "$work/original.log" 2>&1 || { echo "FAIL original: the check failed"; exit 1; }
grep -q "^check_vt_share: PASS" "$work/original.log" || { echo "FAIL original: no pass line"; exit 1; }
echo "ok   original"
