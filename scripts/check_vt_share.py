#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of the standard cells in a placed or routed DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    counts = {}
    unknown = []
    in_components = False
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if NOT_COUNTED.match(master):
                continue
            flavor = FLAVOR.search(master)
            if flavor is None:
                unknown.append(master)
                continue
            counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1

    total = sum(counts.values())
    if unknown:
        print(f"FAIL cells of no known flavour: {len(unknown)} ({', '.join(sorted(set(unknown))[:5])})")
        return 1
    if total == 0:
        print("FAIL no standard cells found")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    mix = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"standard cells {total} ({mix}), SLVT {share:.1f} % (limit {args.max_slvt_pct} %)")
    if share > args.max_slvt_pct:
        print("FAIL SLVT share over its limit")
        return 1
    print("check_vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
