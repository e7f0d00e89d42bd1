#!/usr/bin/env python3
"""Compare a final DEF with the DEF it started from: outline, pins and every placed cell.

This stands in for the sign-off command's frozen check where that check cannot run, which is when
the final DEF is the start byte for byte. It prints the cells moved, resized, added and removed,
and fails where the outline or a pin changed or a count exceeds its bound.
"""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")


def read_def(path):
    outline, pins, cells = None, [], {}
    section, pin = None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                outline = text
            elif text.startswith(("PINS ", "COMPONENTS ")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "PINS":
                match = PIN.match(text)
                if match:
                    pin = [match.group(1), match.group(2)]
                    pins.append(pin)
                elif pin is not None:
                    pin.append(text)
            elif section == "COMPONENTS" and text.startswith("-"):
                match = COMPONENT.match(text)
                if not match:
                    sys.exit(f"{path}: unread component line '{text}'")
                name, master, _, x, y, orient = match.groups()
                if not master.startswith("FILLER"):
                    cells[name] = (master, int(x), int(y), orient)
    if outline is None or not pins or not cells:
        sys.exit(f"{path}: no outline, pins or components")
    return outline, pins, cells


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout the change started from")
    parser.add_argument("final", help="final DEF")
    parser.add_argument("--max-moved", type=int, default=0)
    parser.add_argument("--max-added", type=int, default=200)
    args = parser.parse_args()

    start_outline, start_pins, start_cells = read_def(args.start)
    final_outline, final_pins, final_cells = read_def(args.final)
    problems = []
    if start_outline != final_outline:
        problems.append(f"outline changed: '{start_outline}' to '{final_outline}'")
    if start_pins != final_pins:
        changed = sum(1 for old, new in zip(start_pins, final_pins) if old != new)
        problems.append(f"pins changed: {changed} differ, {len(start_pins)} before and {len(final_pins)} after, "
                        f"in their order")

    moved = resized = 0
    for name, (master, x, y, orient) in start_cells.items():
        if name not in final_cells:
            continue
        new_master, new_x, new_y, new_orient = final_cells[name]
        moved += (x, y, orient) != (new_x, new_y, new_orient)
        resized += master != new_master
    added = sum(1 for name in final_cells if name not in start_cells)
    removed = sum(1 for name in start_cells if name not in final_cells)

    identical = digest(args.start) == digest(args.final)
    print(f"frozen compare: {args.final} against {args.start}"
          f"{' (byte for byte the same)' if identical else ''}: {len(start_cells)} cells before, "
          f"{len(final_cells)} after, fill left out")
    print(f"frozen compare: cells moved {moved}, cells resized {resized}, cells added {added}, "
          f"cells removed {removed}")
    if moved > args.max_moved:
        problems.append(f"cells moved {moved}, at most {args.max_moved}")
    if added > args.max_added:
        problems.append(f"cells added {added}, at most {args.max_added}")
    for problem in problems:
        print(f"frozen compare: {problem}")
    if problems:
        sys.exit(1)
    print("frozen compare: outline, pins and their order unchanged, and every count within its bound")


if __name__ == "__main__":
    main()
