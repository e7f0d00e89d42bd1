#!/usr/bin/env python3
"""Write the [frozen] exceptions of the power recovery's sign-off configuration.

The frozen check keeps the clock tree, and each clock tree buffer that the power recovery stage
resized is an exception, with the change as its reason. The stage lists its changes in
power_eco_changes.tsv (instance, from, to, class). No other change needs an exception: the stage
moves, adds and removes no cell, and a resized cell outside the tree keeps its place and pins.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

BEGIN = "# Exceptions written by scripts/power_except.py from the stage's list of changes; do not edit"
MASTER = re.compile(r"^([A-Za-z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLASSES = {"clock_leaf_drive", "clock_leaf_vt", "clock_trunk_vt", "data_vt", "flop_drive"}


def describe(master):
    match = MASTER.match(master)
    if not match:
        sys.exit(f"power_except: unknown master {master}")
    return f"{match.group(1)}{match.group(2) or ''} {FLAVORS[match.group(3)]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="power_eco_changes.tsv of the stage")
    parser.add_argument("config", help="sign-off configuration whose [frozen] table takes the list")
    args = parser.parse_args()

    path = Path(args.changes)
    if not path.is_file():
        sys.exit(f"power_except: {path} is missing")
    with path.open() as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != ["instance", "from", "to", "class"]:
        sys.exit(f"power_except: {path} has no header line 'instance from to class'")

    entries = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4:
            sys.exit(f"power_except: {path}:{number} has {len(row)} fields, not 4")
        name, old, new, classes = row
        unknown = set(classes.split("+")) - CLASSES
        if unknown:
            sys.exit(f"power_except: {path}:{number} names the unknown class {', '.join(sorted(unknown))}")
        if not name.startswith("clkbuf_"):
            continue
        kind = "leaf clock buffer" if name.startswith("clkbuf_leaf_") else "clock tree buffer"
        entries.append(f'    "{name}",  # {kind}, {describe(old)} to {describe(new)}')
    if not entries:
        sys.exit(f"power_except: {path} resizes no clock tree buffer")

    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\nexcept = \[.*?\n\]\n(?=reason)", re.S)
    if not pattern.search(text):
        sys.exit(f"power_except: {args.config}: no exception list after the line '{BEGIN}'")
    text = pattern.sub(lambda _: BEGIN + "\nexcept = [\n" + "\n".join(entries) + "\n]\n", text)
    Path(args.config).write_text(text)
    print(f"{args.config}: {len(entries)} resized clock tree buffers of {len(rows) - 1} changed cells")


if __name__ == "__main__":
    main()
