#!/usr/bin/env python3
"""Change list of a metal-only ECO: the nets whose wiring differs between two DEFs, and the layers."""
import argparse
import csv
import gzip
import re
import sys


def fail(message):
    print(f"metal eco changes: {message}", file=sys.stderr)
    sys.exit(1)


def lef_vias(paths):
    """Layers of each via that a technology LEF defines."""
    vias = {}
    for path in paths:
        with open(path) as stream:
            name = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "LAYER" and len(words) >= 2:
                    vias[name].append(words[1].rstrip(";"))
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return vias


def read_def(path):
    """Components, design vias, and the pins and wiring of every regular and special net."""
    opener = gzip.open if path.endswith(".gz") else open
    components = {}
    vias = {}
    nets = {}
    section = None
    statement = []
    with opener(path, "rt") as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        break
                continue
            if stripped.startswith("END " + section):
                if statement:
                    fail(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                fail(f"{path}: {section} statement not understood: {text[:80]}")
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(\w+)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not match:
                    fail(f"{path}: component not understood: {text[:80]}")
                components[match.group(1)] = match.groups()[1:]
            elif section == "VIAS":
                name = text.split()[1]
                layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                rects = re.findall(r"\+ RECT (\S+)", text)
                vias[name] = list(layers[0]) if layers else sorted(set(rects))
            else:
                name = text.split()[1]
                head, plus, rest = text[2 + len(name):].partition(" + ")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                wires = []
                for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ", plus + rest)[1:]:
                    part = part.split(" + ")[0].rstrip(" ;")
                    if part:
                        wires.append(part)
                nets[(section, name)] = {"pins": pins, "wires": wires}
    return components, vias, nets


KEYWORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"}


def statement_layers(statement, vias):
    """Layers that one wiring statement draws on: its routing layer and those of its vias."""
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if not re.match(r"^[A-Za-z_]", word) or word in KEYWORDS:
            continue
        if word not in vias:
            fail(f"via {word} is not defined")
        layers.update(vias[word])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="every layer of the stack, bottom to top")
    parser.add_argument("--nets", required=True, help="change list to write, one row per changed net")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    technology = lef_vias(args.lef)
    start_cells, start_vias, start_nets = read_def(args.start)
    final_cells, final_vias, final_nets = read_def(args.final)
    if not start_nets or not final_nets:
        fail("a DEF holds no net")
    vias = {**technology, **start_vias, **final_vias}

    if start_cells != final_cells:
        moved = sorted(name for name in set(start_cells) | set(final_cells)
                       if start_cells.get(name) != final_cells.get(name))
        fail(f"{len(moved)} cells differ in master or place, e.g. {moved[:5]}")

    rows = []
    changed_layers = set()
    for key in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(key, {"pins": [], "wires": []})
        after = final_nets.get(key, {"pins": [], "wires": []})
        old = set(before["wires"])
        new = set(after["wires"])
        pins_changed = sorted(before["pins"]) != sorted(after["pins"])
        if old == new and not pins_changed:
            continue
        layers = set()
        for statement in old ^ new:
            layers |= statement_layers(statement, vias)
        changed_layers |= layers
        kind = "new" if key not in start_nets else "removed" if key not in final_nets else \
            "pins and wires" if pins_changed else "wires"
        rows.append({"net": key[1], "section": key[0].lower(), "change": kind,
                     "pins_before": len(before["pins"]), "pins_after": len(after["pins"]),
                     "layers": " ".join(layer for layer in args.layers if layer in layers)})

    unknown = changed_layers - set(args.layers)
    if unknown:
        fail(f"layers {sorted(unknown)} are not in the stack given")

    with open(args.nets, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["net", "section", "change", "pins_before", "pins_after", "layers"])
        writer.writeheader()
        writer.writerows(rows)

    counts = {layer: sum(layer in row["layers"].split() for row in rows) for layer in args.layers}
    with open(args.summary, "w") as stream:
        stream.write(f"start {args.start}\nfinal {args.final}\n")
        stream.write(f"cells {len(final_cells)}, all with the start's master, place and orientation\n")
        stream.write(f"nets changed {len(rows)}: "
                     f"{sum(row['change'] == 'new' for row in rows)} new, "
                     f"{sum(row['change'] == 'pins and wires' for row in rows)} with new pins, "
                     f"{sum(row['change'] == 'wires' for row in rows)} rerouted with their pins unchanged, "
                     f"{sum(row['change'] == 'removed' for row in rows)} removed\n")
        stream.write(f"special nets changed {sum(row['section'] == 'specialnets' for row in rows)}\n")
        stream.write("layers changed " + " ".join(layer for layer in args.layers if counts[layer]) + "\n")
        stream.write("layers unchanged " + " ".join(layer for layer in args.layers if not counts[layer]) + "\n")
        for layer in args.layers:
            stream.write(f"  {layer:4s} {counts[layer]} nets\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
