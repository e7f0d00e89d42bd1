#!/usr/bin/env bash
# Shows check_vt_share.py failing on a copy of a DEF whose cells are all SLVT
set -uo pipefail
layout=${1:-build/noise_cut_met/final.def}
work=build/check/vt_share
mkdir -p "$work"

sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$layout" > "$work/all_slvt.def"
if python3 scripts/check_vt_share.py "$work/all_slvt.def" > "$work/all_slvt.log"; then
    echo "FAIL all_slvt: the check passed on an all-SLVT layout"
    exit 1
fi
grep -q "SLVT share over its limit" "$work/all_slvt.log" || { echo "FAIL all_slvt: no over-limit line"; exit 1; }
echo "ok   all_slvt"

python3 scripts/check_vt_share.py "$layout" > "$work/original.log" || { echo "FAIL original: the check failed"; exit 1; }
echo "ok   original"
