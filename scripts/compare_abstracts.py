#!/usr/bin/env python3
"""Compare the boundary of two layouts of the block: the abstract's size and pins, and the
final DEF's die area and blockages. A derivative that the chip takes in place of a release must
match it in all of them."""
import argparse
import re
import sys


def read_abstract(path):
    """Size and pins of the one macro in a LEF file: {pin: (direction, use, shapes)}."""
    with open(path) as stream:
        text = stream.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    declared = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    if declared != len(pins):
        raise ValueError(f"{path}: {declared} PIN lines but {len(pins)} pins read")
    if not pins:
        raise ValueError(f"{path}: no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def read_boundary(path):
    """Die area and blockage lines of a DEF file."""
    with open(path) as stream:
        text = stream.read()
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    lines = sorted(" ".join(line.split()) for line in blockages.group(1).splitlines()) if blockages else []
    return " ".join(die.group(1).split()), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_lef")
    parser.add_argument("derivative_lef")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--derivative-def", required=True)
    parser.add_argument("--names", nargs=2, default=["reference", "derivative"])
    args = parser.parse_args()
    first, second = args.names

    try:
        size_a, pins_a = read_abstract(args.reference_lef)
        size_b, pins_b = read_abstract(args.derivative_lef)
        die_a, blockages_a = read_boundary(args.reference_def)
        die_b, blockages_b = read_boundary(args.derivative_def)
    except (OSError, ValueError) as error:
        print(f"abstract check: {error}")
        return 1

    faults = []
    if size_a != size_b:
        faults.append(f"size {size_a[0]} x {size_a[1]} in {first}, {size_b[0]} x {size_b[1]} in {second}")
    if die_a != die_b:
        faults.append(f"die area {die_a} in {first}, {die_b} in {second}")
    if not blockages_a:
        faults.append(f"no blockage in {first}'s DEF, so the keep-out is not compared")
    if blockages_a != blockages_b:
        missing = sorted(set(blockages_a) - set(blockages_b))
        extra = sorted(set(blockages_b) - set(blockages_a))
        faults.append(f"blockages differ: {len(missing)} only in {first} ({'; '.join(missing[:2])}), "
                      f"{len(extra)} only in {second} ({'; '.join(extra[:2])})")
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} missing in {second}")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} only in {second}")
    for name in sorted(set(pins_a) & set(pins_b)):
        direction_a, use_a, shapes_a = pins_a[name]
        direction_b, use_b, shapes_b = pins_b[name]
        if (direction_a, use_a) != (direction_b, use_b):
            faults.append(f"pin {name}: {direction_a} {use_a} in {first}, {direction_b} {use_b} in {second}")
        if shapes_a != shapes_b:
            only_a = sorted(set(shapes_a) - set(shapes_b))
            only_b = sorted(set(shapes_b) - set(shapes_a))
            faults.append(f"pin {name}: {len(only_a)} shapes only in {first} (first {only_a[:1]}), "
                          f"{len(only_b)} only in {second} (first {only_b[:1]})")

    if faults:
        for fault in faults[:20]:
            print(f"abstract check: {fault}")
        if len(faults) > 20:
            print(f"abstract check: {len(faults) - 20} more differences")
        print(f"abstract check: FAIL, {len(faults)} differences between {first} and {second}")
        return 1
    shapes = sum(len(pin[2]) for pin in pins_a.values())
    print(f"abstract check: {second} equals {first}: size {size_a[0]} x {size_a[1]} um, {len(pins_a)} pins "
          f"with {shapes} shapes, die area and {len(blockages_a)} blockages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
