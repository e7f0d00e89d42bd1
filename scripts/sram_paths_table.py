#!/usr/bin/env python3
"""Worst slack of each SRAM pin group from flow/sram_paths.tcl's rows; fails on a missed path or a missing row."""
import argparse
import csv
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "scan_en")
GROUPS = ("rd_out", "addr_in", "wd_in", "we_in", "ce_in")
CHECKS = ("setup", "hold")
MACROS = 8

# Paths of each macro's pin group: the channel read register's 52 bits, then one path to each input
PATHS = {"rd_out": 52, "addr_in": 8, "wd_in": 64, "we_in": 1, "ce_in": 1}

# Pin groups held constant in a mode, with their value: shift mode holds the chip enables low
CONSTANT = {("shift", "ce_in"): "constant 0"}


def groups(mode):
    # The scan_en pass times only the paths from scan_en, which reach the chip enables alone
    return ("ce_in",) if mode == "scan_en" else GROUPS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", help="CSV written by make sram-paths")
    args = parser.parse_args()

    problems = []
    worst = {}
    seen = {}
    with open(args.rows, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
        for number, row in enumerate(csv.DictReader(lines), start=2):
            key = (row.get("corner"), row.get("mode"), row.get("pins"), row.get("check"))
            if None in key or key[0] not in CORNERS or key[1] not in MODES or key[2] not in groups(key[1]) \
                    or key[3] not in CHECKS:
                problems.append(f"line {number}: unread row {row}")
                continue
            seen.setdefault(key, set()).add(row["macro"])
            slack = row["slack_ps"]
            if slack.startswith("constant "):
                if CONSTANT.get(key[1:3]) != slack:
                    problems.append(f"{row['macro']}/{key[2]} reads '{slack}' in {key[1]} mode at {key[0]}, "
                                    f"where it must be timed")
                worst.setdefault(key, (slack, row["macro"], 0))
                continue
            if key[1:3] in CONSTANT:
                problems.append(f"{row['macro']}/{key[2]} is timed in {key[1]} mode at {key[0]}, "
                                f"where it must be held {CONSTANT[key[1:3]]}")
            try:
                value, failing, paths = float(slack), int(row["failing"]), int(row["paths"])
            except ValueError:
                problems.append(f"line {number}: unread slack or count in {row}")
                continue
            if paths != PATHS[key[2]]:
                problems.append(f"{row['macro']}/{key[2]} {key[3]} in {key[1]} mode at {key[0]}: {paths} paths, "
                                f"{PATHS[key[2]]} expected")
            if value < 0 or failing:
                problems.append(f"{row['macro']}/{key[2]} {key[3]} misses in {key[1]} mode at {key[0]}: "
                                f"{value:.1f} ps, {failing} paths below zero")
            old = worst.get(key)
            if old is None or isinstance(old[0], str) or value < old[0]:
                worst[key] = (value, row["macro"], failing)

    for corner in CORNERS:
        for mode in MODES:
            for group in groups(mode):
                for check in CHECKS:
                    count = len(seen.get((corner, mode, group, check), ()))
                    if count != MACROS:
                        problems.append(f"{corner} {mode} {group} {check}: {count} SRAMs timed, {MACROS} expected")

    for mode in MODES:
        print(f"{mode + ' mode':16} " + " ".join(f"{corner:>12}" for corner in CORNERS))
        for group in groups(mode):
            for check in CHECKS:
                cells = []
                for corner in CORNERS:
                    value = worst.get((corner, mode, group, check), ("-",))[0]
                    cells.append(f"{value:>12.1f}" if isinstance(value, float) else f"{value:>12}")
                print(f"{group:8} {check:7} " + " ".join(cells))

    for problem in problems:
        print(f"sram paths: {problem}")
    if problems:
        sys.exit(1)
    print("sram paths: every path into and out of the SRAMs meets its check in both modes and from scan_en, "
          "at SS, TT and FF")


if __name__ == "__main__":
    main()
