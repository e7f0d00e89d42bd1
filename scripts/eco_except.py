#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration from the ECO stage's report."""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Exceptions written by scripts/eco_except.py from the ECO stage's report; do not edit"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="eco_function.rpt of the ECO stage")
    parser.add_argument("config", help="sign-off configuration whose [frozen] table takes the list")
    args = parser.parse_args()

    removed, flops, section = [], [], None
    for line in Path(args.report).read_text().splitlines():
        match = re.match(r"^(cells added|cells removed|new gates swapped|scan chain insertions|nets rerouted)\b", line)
        if match:
            section = match.group(1)
            continue
        if not line.startswith("    "):
            continue
        fields = line.split()
        name = fields[0].replace("\\", "")
        if section == "cells removed":
            removed.append(name)
        elif section == "cells added" and fields[1].startswith("SDF"):
            flops.append(name)
    if not flops:
        sys.exit(f"{args.report}: no added flop found; is this the ECO stage's report?")

    def listing(names):
        return ", ".join(f'"{name}"' for name in names)

    block = [BEGIN, f"except = [{listing(removed)},", f"    {listing(flops)}]"]
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\nexcept = \[.*?\]\n(?=reason)", re.S)
    if not pattern.search(text):
        sys.exit(f"{args.config}: no exception list after the line '{BEGIN}'")
    text = pattern.sub("\n".join(block) + "\n", text)
    Path(args.config).write_text(text)
    print(f"{args.config}: {len(removed)} removed cells and {len(flops)} new flops")


if __name__ == "__main__":
    main()
