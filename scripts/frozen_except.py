#!/usr/bin/env python3
"""Write the [frozen] exceptions of a sign-off configuration from its start DEF and its final DEF.

The cells of the start that the final DEF no longer holds, and the flops that it adds (each a new
clock tree leaf), are the exceptions. Fill cells are left out, since the final fill replaces them.
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Exceptions written by scripts/frozen_except.py from the two final DEFs; do not edit"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
FLOP_MASTERS = ("SDF", "DFF", "ASYNC_DFF")


def components(path):
    cells, inside = {}, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = COMPONENT.match(line.strip())
                if match and not match.group(2).startswith("FILLER"):
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    sys.exit(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the [frozen] check compares with")
    parser.add_argument("final", help="final DEF of the configuration")
    parser.add_argument("config", help="sign-off configuration whose [frozen] table takes the list")
    args = parser.parse_args()

    start, final = components(args.start), components(args.final)
    if not start or not final:
        sys.exit("a DEF without components")
    removed = sorted(name for name in start if name not in final)
    flops = sorted(name for name, master in final.items() if name not in start and master.startswith(FLOP_MASTERS))

    names = ", ".join(f'"{name}"' for name in removed + flops)
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\nexcept = \[.*?\]\n(?=reason)", re.S)
    if not pattern.search(text):
        sys.exit(f"{args.config}: no exception list after the line '{BEGIN}'")
    text = pattern.sub(f"{BEGIN}\nexcept = [{names}]\n", text)
    Path(args.config).write_text(text)
    print(f"{args.config}: {len(removed)} removed cells and {len(flops)} new flops "
          f"({len(start)} cells in the start, {len(final)} in the final DEF)")


if __name__ == "__main__":
    main()
