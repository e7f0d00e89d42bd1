#!/usr/bin/env python3
"""Writes the outline of the eight-lane derivative from its synthesized netlist."""
import argparse
import math
import re
import sys

UTILIZATION = 0.62
ASPECT = 1.5
KEEPOUT = 30.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN_ROWS = 4
M4_PITCH = 0.048
M4_OFFSET = 0.012

# Macro pairs and the plan's spacings (specification, section Floorplan at L = 8)
MACRO = "fakeram_256x64"
CHANNEL = 8.0
PAIR_GAP = 2.16
WEST_STRIP = 23.76

# Pair p stands in the north row for channels 0 and 1 and in the south row for channels 2 and 3.
# The south row is flipped top to bottom, so that its read outputs also face the band.
ORIENTATIONS = {("north", "a"): "MY", ("north", "b"): "R0", ("south", "a"): "R180", ("south", "b"): "MX"}
FLIPPED = {"MX", "R180"}


def lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = [tuple(map(float, rect)) for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S)
                          if "USE SIGNAL" in pin.group(2)
                          for rect in re.findall(r"LAYER M4 ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(2))]
    return sizes, pins


def netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def on_track(value):
    steps = (value - M4_OFFSET) / M4_PITCH
    return abs(steps - round(steps)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what the netlist is, for the file's header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, pins = lef_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    cells = 0
    unknown = set()
    for master, name in netlist_cells(args.netlist):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == MACRO:
            macro_area += width * height
            macros.append(name)
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        sys.exit(f"derive_outline: no LEF size for {', '.join(sorted(unknown))}")
    if len(macros) != 8:
        sys.exit(f"derive_outline: {len(macros)} macros in the netlist, not 8")

    # Core, rows and sites
    # The row count puts the core's top edge on the M4 track grid, where the north row stands.
    core_area = (cell_area + macro_area) / UTILIZATION + KEEPOUT * KEEPOUT
    rows = int(round(math.sqrt(core_area / ASPECT) / ROW_HEIGHT))
    while (rows + MARGIN_ROWS) % 8:
        rows += 1
    margin = MARGIN_ROWS * ROW_HEIGHT
    core_height = rows * ROW_HEIGHT
    sites = int(math.ceil(core_area / core_height / SITE_WIDTH))
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    core_top = margin + core_height

    # Macros
    macro_width, macro_height = sizes[MACRO]
    pair_width = 2 * macro_width + CHANNEL
    rows_y = {"north": core_top - macro_height, "south": margin}
    x0 = margin + WEST_STRIP
    block_end = x0 + 2 * pair_width + PAIR_GAP
    keepout_x = die_width - KEEPOUT
    if block_end > keepout_x - 14.0:
        sys.exit(f"derive_outline: the pairs end at {block_end:.3f} um, too near the keep-out at {keepout_x:.3f} um")
    if rows_y["north"] - (rows_y["south"] + macro_height) < 20.0:
        sys.exit("derive_outline: the band between the macro rows is under 20 um")

    places = {}
    pin_centres = [(rect[1] + rect[3]) / 2 for rect in pins[MACRO]]
    for name in macros:
        match = re.search(r"g_channel\\?\[(\d+)\\?\].*u_macro_([ab])", name)
        if not match:
            sys.exit(f"derive_outline: macro {name} has no channel and buffer in its name")
        channel, side = int(match.group(1)), match.group(2)
        row = "north" if channel < 2 else "south"
        left = x0 + (channel % 2) * (pair_width + PAIR_GAP)
        x = left if side == "a" else left + macro_width + CHANNEL
        y = rows_y[row]
        orient = ORIENTATIONS[(row, side)]
        for centre in pin_centres:
            placed = y + (macro_height - centre if orient in FLIPPED else centre)
            if not on_track(placed):
                sys.exit(f"derive_outline: a pin of {name} ({orient}) lands off the M4 tracks at {placed:.4f} um")
        places[name] = (orient, x, y)

    # Pin regions
    chain_width = core_width / 7.0
    pins_regions = {
        "west": ("left", margin + 14.0, die_height - margin - 14.0),
        "east": ("right", KEEPOUT + 2.0, die_height - 2.0),
        "north": ("top", block_end + 2.0, die_width - 2.0),
    }
    for chain in range(7):
        pins_regions[f"chain{chain}"] = ("top", margin + chain * chain_width + 1.0,
                                         margin + (chain + 1) * chain_width - 1.0)

    escape = lambda name: re.sub(r"\\?([\[\]])", r"\\\1", name)
    lines = [
        "# Outline of noise_cut_met at LANES=8 with the R and L flavors, release 1.3",
        f"# Generated by scripts/derive_outline.py from {args.source}; do not edit by hand.",
        f"# {len(macros)} macros of {macro_area:.1f} um2 and {cells} cells of {cell_area:.1f} um2 at 62 % utilization,",
        "# plus the keep-out, at 1.5:1. Lengths are in um, and a macro's place is the lower-left",
        "# corner of its box.",
        "set outline {",
        f"    die {{0.000 0.000 {die_width:.3f} {die_height:.3f}}}",
        f"    core {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {core_top:.3f}}}",
        f"    rows {rows}",
        f"    sites {sites}",
        "",
        "    macros {",
    ]
    for name in sorted(places):
        orient, x, y = places[name]
        lines.append(f"        {{{escape(name)}}} {{{orient} {x:.3f} {y:.3f}}}")
    lines += [
        "    }",
        "",
        f"    keepout {{{keepout_x:.3f} 0.000 {die_width:.3f} {KEEPOUT:.3f}}}",
        "",
        "    pins {",
    ]
    for region, (edge, start, end) in pins_regions.items():
        lines.append(f"        {region} {{{edge} {start:.3f} {end:.3f}}}")
    lines += ["    }", "}", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"derive_outline: die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), "
          f"core {core_width:.3f} x {core_height:.3f} um, {rows} rows of {sites} sites")


if __name__ == "__main__":
    main()
