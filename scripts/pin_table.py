#!/usr/bin/env python3
"""Pin table of a layout: writes it from a DEF, or checks a DEF or LEF abstract against it."""
import argparse
import csv
import hashlib
import io
import os
import re
import sys

FIELDS = ["kind", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2", "orientation"]
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"pin_table: {message}")


def transform(orientation, x, y):
    """A point of a pin shape, placed at the origin in the given DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def def_tokens(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#.*", "", text)
    return text.split()


def section(tokens, name):
    """Tokens between 'NAME count ;' and 'END NAME'."""
    try:
        start = tokens.index(name)
    except ValueError:
        return None
    end = start
    while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    if end + 1 >= len(tokens):
        fail(f"section {name} has no end")
    return tokens[start + 3:end]


def read_def(path):
    """Die, pin shapes and blockages of a DEF, as rows of the table."""
    tokens = def_tokens(path)
    units = None
    rows = []
    for index, token in enumerate(tokens):
        if token == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            units = int(tokens[index + 3])
        if token == "DIEAREA":
            die = tokens[index + 1:tokens.index(";", index)]
            numbers = [int(value) for value in die if value not in "()"]
            if len(numbers) != 4:
                fail(f"{path}: DIEAREA is not a rectangle")
            rows.append({"kind": "die", "box": numbers})
    if units is None:
        fail(f"{path}: no UNITS line")

    pins = section(tokens, "PINS")
    if pins is None:
        fail(f"{path}: no PINS section")
    statements = []
    current = []
    for token in pins:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    for statement in statements:
        if statement[0] != "-":
            fail(f"{path}: unread pin statement {' '.join(statement[:6])}")
        name = statement[1]
        direction = use = None
        shapes = []
        place = None
        position = 2
        while position < len(statement):
            word = statement[position]
            if word == "DIRECTION":
                direction = statement[position + 1]
            elif word == "USE":
                use = statement[position + 1]
            elif word == "LAYER":
                layer = statement[position + 1]
                numbers = [int(value) for value in statement[position + 2:position + 10] if value not in "()"]
                shapes.append((layer, numbers))
                position += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5])
            elif word == "PORT" and shapes:
                fail(f"{path}: pin {name} has more than one port")
            position += 1
        if not shapes or place is None:
            fail(f"{path}: pin {name} is not placed")
        x0, y0, orientation = place
        for layer, (ax, ay, bx, by) in shapes:
            corners = [transform(orientation, ax, ay), transform(orientation, bx, by)]
            xs = [x0 + x for x, _ in corners]
            ys = [y0 + y for _, y in corners]
            rows.append({"kind": "pin", "name": name, "direction": direction, "use": use or "SIGNAL",
                         "layer": layer, "box": [min(xs), min(ys), max(xs), max(ys)], "orientation": orientation})

    blockages = section(tokens, "BLOCKAGES") or []
    position = 0
    while position < len(blockages):
        if blockages[position] == "-":
            layer = blockages[position + 2] if blockages[position + 1] == "LAYER" else blockages[position + 1]
            start = blockages.index("RECT", position)
            numbers = [int(value) for value in blockages[start + 1:start + 9] if value not in "()"]
            rows.append({"kind": "blockage", "layer": layer, "box": numbers})
            position = start + 9
        else:
            position += 1
    return units, rows


def read_lef(path):
    """Size and pin shapes of the one MACRO of a LEF abstract. LEF has no pin orientation."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        lines = [line.split("#")[0].split() for line in stream]
    units = 1000
    rows = []
    macro = None
    pin = None
    layer = None
    for words in lines:
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2].rstrip(";"))
        elif words[0] == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one MACRO")
            macro = words[1]
        elif words[0] == "SIZE" and macro and pin is None:
            rows.append({"kind": "die", "box": [0, 0, round(float(words[1]) * units), round(float(words[3]) * units)]})
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            rows.append({"kind": "pin", "name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                         "layer": layer, "box": values, "orientation": ""})
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if macro is None:
        fail(f"{path}: no MACRO")
    return units, rows


def to_table(units, rows):
    table = []
    for row in rows:
        entry = {field: row.get(field, "") for field in FIELDS}
        for field, value in zip(("x1", "y1", "x2", "y2"), row["box"]):
            entry[field] = f"{value / units:.3f}"
        table.append(entry)
    return table


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        fail(f"{path}: columns {reader.fieldnames}, not {FIELDS}")
    return list(reader)


def shape_key(row, with_orientation):
    key = (row["kind"], row["name"], row["direction"], row["use"], row["layer"],
           row["x1"], row["y1"], row["x2"], row["y2"])
    return key + (row["orientation"],) if with_orientation else key


def describe(key):
    kind, name, direction, use, layer, x1, y1, x2, y2 = key[:9]
    text = {"die": "die", "blockage": f"blockage on {layer}"}.get(kind, f"pin {name} {direction} {use} on {layer}")
    text += f" at {x1} {y1} {x2} {y2}"
    return text + (f" {key[9]}" if len(key) > 9 and key[9] else "")


def write(args):
    units, rows = read_def(args.layout)
    table = to_table(units, rows)
    with open(args.layout, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    pins = {row["name"] for row in table if row["kind"] == "pin"}
    output = io.StringIO()
    output.write("# Generated by scripts/pin_table.py from " + args.source + "; do not edit by hand.\n")
    output.write(f"# DEF sha256 {digest}: die, {len(pins)} pins in {sum(row['kind'] == 'pin' for row in table)} "
                 "shapes and the blockages, in um in the die's coordinates.\n")
    writer = csv.DictWriter(output, FIELDS, lineterminator="\n")
    writer.writeheader()
    order = {"die": 0, "pin": 1, "blockage": 2}
    for row in sorted(table, key=lambda row: (order[row["kind"]], row["name"], row["layer"],
                                              float(row["x1"]), float(row["y1"]))):
        writer.writerow(row)
    with open(args.output, "w") as stream:
        stream.write(output.getvalue())
    print(f"pin_table: {args.output}, {len(pins)} pins from {args.layout}")


def check(args):
    wanted = read_table(args.table)
    is_lef = args.layout.endswith(".lef")
    units, rows = read_lef(args.layout) if is_lef else read_def(args.layout)
    found = to_table(units, rows)

    # A LEF has no orientation and no blockages, and a floorplan has no supply pins yet.
    def kept(row):
        if is_lef and row["kind"] == "blockage":
            return False
        if args.signals and row["use"] in SUPPLY_USES:
            return False
        return True

    wanted_keys = sorted(shape_key(row, not is_lef) for row in wanted if kept(row))
    found_keys = sorted(shape_key(row, not is_lef) for row in found if kept(row))
    missing = sorted(set(wanted_keys) - set(found_keys))
    extra = sorted(set(found_keys) - set(wanted_keys))
    if len(set(found_keys)) != len(found_keys):
        extra += ["a shape that stands twice"]
    for key in missing[:20]:
        print(f"pin_table: missing  {describe(key)}")
    for key in extra[:20]:
        print(f"pin_table: extra    {key if isinstance(key, str) else describe(key)}")
    if len(missing) + len(extra) > 40:
        print(f"pin_table: ... {len(missing) + len(extra) - 40} more")
    names = len({key[1] for key in wanted_keys if key[0] == "pin"})
    kinds = "die and pins" + ("" if is_lef else " and blockages")
    scope = " (signal pins)" if args.signals else ""
    if missing or extra:
        print(f"pin_table: FAIL, {args.layout} differs from {args.table} in {len(missing)} missing and "
              f"{len(extra)} extra shapes{scope}")
        sys.exit(1)
    if not names:
        fail(f"{args.table} holds no pin")
    print(f"pin_table: PASS, {args.layout} has the {kinds} of {args.table}: {names} pins{scope}, "
          f"{len(wanted_keys)} shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the table from a DEF")
    writer.add_argument("layout")
    writer.add_argument("--output", required=True)
    writer.add_argument("--source", required=True, help="what the DEF is, for the header")
    checker = commands.add_parser("check", help="compare a DEF or LEF abstract with the table")
    checker.add_argument("layout")
    checker.add_argument("--table", required=True)
    checker.add_argument("--signals", action="store_true", help="leave supply pins out, as before the grid")
    args = parser.parse_args()
    write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    main()
