#!/usr/bin/env python3
"""Standard-cell power of noise_cut_met by group, unit, cell function, drive and Vt flavor.

Reads the cell table, group table and connection table that flow/power_cells.tcl writes.

Every standard cell is given a unit by the first of these rules that applies:

1. name: a cell whose name starts with a unit's RTL instance path belongs to that unit. Every
   register, every SRAM and the clock gates instantiated in the RTL are named so.
2. clock tree: the clock tree builder's buffers (clkbuf_*) form their own row.
3. physical: fill and tap cells, which draw no power, form their own row.
4. forward: any other cell takes the unit that holds most of the named cells it reaches, walking
   forward from its outputs through unnamed cells and tree buffers. Output ports count for the
   unit that drives them (result_* for the result unit, apb_* for the APB registers). Each named
   cell or port reached counts once, however many paths lead to it. This covers synthesis cells
   (_NNNNN_), the functional ECO's cells (eco__*), repair's cells, hold buffers, port buffers and
   the clock gates that synthesis inferred (clockgate$*), which reach the registers they gate.
5. backward: a cell that reaches no named cell or port of a unit (a buffer before scan_out, say)
   takes the unit that holds most of the named cells driving it, walking backward through unnamed
   cells. Input ports count as for rule 4 (tower_* for the tower input, apb_*, presetn and
   core_reset_n for the APB registers and reset synchronizers).
6. Anything left is unattributed. The script fails when the unattributed share of standard-cell
   power exceeds the limit (--unattributed-limit, in percent).

Ties are broken by the unit order of UNITS. The script also fails on a missing or unreadable
table, and on per-cell figures that do not add up to the group totals of the power report or to
the power method's figures within 0.1 %.
"""
import argparse
import collections
import csv
import os
import re
import sys

# Units by RTL instance path, in the order of the report
UNITS = [
    ("input", "tower input", r"u_input\."),
    ("statistics", "region statistics", r"u_statistics\."),
    ("threshold", "threshold", r"u_threshold(_file)?\."),
    ("channels", "buffer channels", r"g_channel\[\d+\]\.u_channel\."),
    ("lanes", "lanes", r"g_group\[\d+\]\.g_lane\[\d+\]\.u_lane\."),
    ("group_sums", "group sums", r"g_group\[\d+\]\.u_group\."),
    ("result", "result", r"u_result\."),
    ("apb", "APB and crossings", r"(u_registers|u_core_reset|u_apb_reset)\."),
    ("sequencer", "sequencer and event context", r"(u_sequencer|u_context)\."),
    ("top", "datapath gate and drain counter", r"(u_datapath_gate\.|datapath_enable\$|drain_count\[)"),
]
CLOCK_TREE = ("clock_tree", "clock tree (tree buffers)")
PHYSICAL = ("physical", "fill and taps")
UNATTRIBUTED = ("unattributed", "unattributed")
UNIT_LABELS = dict([(key, label) for key, label, _ in UNITS] + [CLOCK_TREE, PHYSICAL, UNATTRIBUTED])
UNIT_ORDER = [key for key, _, _ in UNITS] + [CLOCK_TREE[0], PHYSICAL[0], UNATTRIBUTED[0]]
UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, pattern in UNITS]

OUTPUT_PORTS = [("result", re.compile(r"result_")), ("apb", re.compile(r"apb_"))]
INPUT_PORTS = [("input", re.compile(r"tower_")), ("apb", re.compile(r"(apb_|presetn$|core_reset_n$)"))]

# Origin of a cell by its name, checked against release 1.4's database
ORIGINS = [
    ("clock_tree", "clock tree", r"clkbuf_"),
    ("hold", "hold fixing", r"hold\d+$"),
    ("port_buffer", "port buffers", r"(input|output)(\d+|_eco_.*)$"),
    ("repair", "repair", r"(rebuffer|split|wire|load_slew|remap|max_cap|max_length|fanout)\d+$"),
    ("eco", "functional ECO", r"eco__"),
    ("synthesis", "synthesis", r"(_\d+_$|clockgate\$)"),
]
ORIGIN_LABELS = dict([(key, label) for key, label, _ in ORIGINS]
                     + [("rtl", "synthesis (RTL names)"), ("physical", "fill and taps"), ("other", "other")])
ORIGIN_ORDER = ["rtl", "synthesis", "eco", "repair", "port_buffer", "hold", "clock_tree", "physical", "other"]
ORIGIN_PATTERNS = [(key, re.compile(pattern)) for key, _, pattern in ORIGINS]
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")

MASTER = re.compile(r"(?P<function>[A-Z][A-Z0-9]*?)(x(?P<drive>p?\d+f?))?_ASAP7_75t_(?P<flavor>R|L|SL)$")

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
CELL_COLUMNS = ["instance", "master", "group", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                "clock_pin_internal_mw"]
NET_COLUMNS = ["net", "driver_kind", "driver", "driver_pin", "load_kind", "load", "load_pin"]
METHOD_KEYS = ("clock", "registers", "logic", "leakage", "total")


class Refused(Exception):
    pass


Cell = collections.namedtuple("Cell", "name master group internal switching leakage clock_pin")


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Refused(f"{path}: the header is {header}, not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise Refused(f"{path} line {number}: {len(row)} fields, {len(columns)} expected")
            yield number, row


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{path} line {line}: {text!r} is no number") from None


def read_cells(path):
    cells = []
    for line, row in read_table(path, CELL_COLUMNS):
        name, master, group = row[:3]
        if group not in GROUPS:
            raise Refused(f"{path} line {line}: unknown group {group}")
        internal, switching, leakage, total = (number(path, line, text) for text in row[3:7])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            raise Refused(f"{path} line {line}: the parts of {name} do not add up to its total")
        clock_pin = number(path, line, row[7]) if row[7] else None
        if group == "sequential" and clock_pin is None:
            raise Refused(f"{path} line {line}: the register {name} has no clock pin power")
        cells.append(Cell(name, master, group, internal, switching, leakage, clock_pin))
    if not cells:
        raise Refused(f"{path} holds no cells")
    return cells


def read_groups(path):
    groups = {}
    method = {}
    counts = {}
    for line, row in read_table(path, ["group", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "cells"]):
        if row[0].startswith("method_"):
            method[row[0][len("method_"):]] = number(path, line, row[4])
        else:
            groups[row[0]] = [number(path, line, text) for text in row[1:5]]
            if not row[5].isdigit():
                raise Refused(f"{path} line {line}: {row[5]!r} is no cell count")
            counts[row[0]] = int(row[5])
    for group in GROUPS + ("total",):
        if group not in groups:
            raise Refused(f"{path} gives no {group} group")
    for key in METHOD_KEYS:
        if key not in method:
            raise Refused(f"{path} gives no method figure for {key}")
    return groups, method, counts


def check_totals(cells, groups, method, counts, cells_path):
    held = collections.Counter(cell.group for cell in cells)
    for group in GROUPS:
        if held[group] != counts[group]:
            raise Refused(f"{cells_path} holds {held[group]} {group} cells, the group table {counts[group]}")
    sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    for cell in cells:
        parts = sums[cell.group]
        parts[0] += cell.internal
        parts[1] += cell.switching
        parts[2] += cell.leakage
    for group in GROUPS:
        for index, kind in enumerate(("internal", "switching", "leakage")):
            ours, reported = sums[group][index], groups[group][index]
            if abs(ours - reported) > 1e-5 * abs(reported) + 1e-9:
                raise Refused(f"the {group} cells of {cells_path} add up to {ours:.6f} mW of {kind} power, "
                              f"the power report gives {reported:.6f} mW")
    split = {
        "clock": sums["clock"][0] + sums["clock"][1],
        "registers": sums["sequential"][0] + sums["sequential"][1],
        "logic": sums["combinational"][0] + sums["combinational"][1],
        "leakage": sums["clock"][2] + sums["sequential"][2] + sums["combinational"][2],
    }
    split["total"] = sum(split.values())
    for key in METHOD_KEYS:
        if abs(split[key] - method[key]) > 1e-3 * abs(method[key]):
            raise Refused(f"{key} power adds up to {split[key]:.4f} mW, the method's figure is {method[key]:.4f} mW")
    return split


def unit_of_name(name):
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return key
    return None


def port_unit(name, table):
    for key, pattern in table:
        if pattern.match(name):
            return key
    return None


def origin_of(cell):
    if PHYSICAL_MASTER.match(cell.master):
        return "physical"
    for key, pattern in ORIGIN_PATTERNS:
        if pattern.match(cell.name):
            return key
    if unit_of_name(cell.name):
        return "rtl"
    return "other"


def read_nets(path, names):
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    edges = 0
    for line, row in read_table(path, NET_COLUMNS):
        net, driver_kind, driver, _, load_kind, load, _ = row
        if driver_kind not in ("cell", "port") or load_kind not in ("cell", "port", ""):
            raise Refused(f"{path} line {line}: unknown kind in {row}")
        for kind, name in ((driver_kind, driver), (load_kind, load)):
            if kind == "cell" and name not in names:
                raise Refused(f"{path} line {line}: {name} is no cell of the cell table")
        if not load_kind:
            continue
        source = (driver_kind, driver)
        target = (load_kind, load)
        loads[source].add(target)
        drivers[target].add(source)
        edges += 1
    if not edges:
        raise Refused(f"{path} holds no connections")
    return loads, drivers


def reach(start, graph, endpoint_unit):
    """Named endpoints reached from each node, walking the graph through nodes that are not endpoints."""
    memo = {}
    loops = 0

    def endpoints(node):
        nonlocal loops
        stack = [(node, iter(graph.get(node, ())))]
        on_stack = {node}
        found = {node: set()}
        while stack:
            current, children = stack[-1]
            advanced = False
            for child in children:
                if endpoint_unit(child) is not None:
                    found[current].add(child)
                elif child in memo:
                    found[current] |= memo[child]
                elif child in on_stack:
                    loops += 1
                else:
                    on_stack.add(child)
                    found[child] = set()
                    stack.append((child, iter(graph.get(child, ()))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            on_stack.discard(current)
            memo[current] = frozenset(found.pop(current))
            if stack:
                found[stack[-1][0]] |= memo[current]
        return memo[node]

    results = {node: endpoints(node) for node in start}
    return results, loops


def majority(endpoints, endpoint_unit):
    counts = collections.Counter(endpoint_unit(node) for node in endpoints)
    if not counts:
        return None, 0.0, 0
    best = max(counts.values())
    winners = [key for key in UNIT_ORDER if counts.get(key) == best]
    return winners[0], best / sum(counts.values()), len(winners) > 1


def attribute(cells, loads, drivers):
    named = {}
    for cell in cells:
        unit = unit_of_name(cell.name)
        if unit:
            named[("cell", cell.name)] = unit

    def forward_unit(node):
        if node[0] == "port":
            return port_unit(node[1], OUTPUT_PORTS)
        return named.get(node)

    def backward_unit(node):
        if node[0] == "port":
            return port_unit(node[1], INPUT_PORTS)
        return named.get(node)

    assigned = {}
    open_cells = []
    for cell in cells:
        node = ("cell", cell.name)
        if node in named:
            assigned[cell.name] = (named[node], "name", 1.0, False)
        elif cell.name.startswith("clkbuf_"):
            assigned[cell.name] = (CLOCK_TREE[0], "clock tree", 1.0, False)
        elif PHYSICAL_MASTER.match(cell.master):
            assigned[cell.name] = (PHYSICAL[0], "physical", 1.0, False)
        else:
            open_cells.append(node)

    forward, forward_loops = reach(open_cells, loads, forward_unit)
    left = []
    for node in open_cells:
        unit, share, tie = majority(forward[node], forward_unit)
        if unit:
            assigned[node[1]] = (unit, "forward", share, tie)
        else:
            left.append(node)

    backward, backward_loops = reach(left, drivers, backward_unit)
    for node in left:
        unit, share, tie = majority(backward[node], backward_unit)
        assigned[node[1]] = (unit, "backward", share, tie) if unit else (UNATTRIBUTED[0], "unattributed", 0.0, False)
    return assigned, forward_loops + backward_loops


def parts(cell):
    dynamic = cell.internal + cell.switching
    return {
        "clock_mw": dynamic if cell.group == "clock" else 0.0,
        "registers_mw": dynamic if cell.group == "sequential" else 0.0,
        "logic_mw": dynamic if cell.group == "combinational" else 0.0,
        "leakage_mw": cell.leakage,
        "total_mw": dynamic + cell.leakage,
    }


PART_KEYS = ("clock_mw", "registers_mw", "logic_mw", "leakage_mw", "total_mw")


def add(table, key, cell):
    row = table.setdefault(key, dict.fromkeys(PART_KEYS, 0.0) | {"cells": 0})
    row["cells"] += 1
    for name, value in parts(cell).items():
        row[name] += value


def split_master(master):
    match = MASTER.match(master)
    if not match:
        return master, "-", "-"
    return match["function"], match["drive"] or "-", match["flavor"]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for row in rows:
            writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])


def text_table(header, rows, formats):
    cells = [[fmt.format(value) if isinstance(value, (int, float)) else str(value) for value, fmt in zip(row, formats)]
             for row in rows]
    widths = [max(len(str(title)), *(len(row[index]) for row in cells)) if cells else len(str(title))
              for index, title in enumerate(header)]
    lines = ["  ".join(str(title).ljust(width) if index == 0 else str(title).rjust(width)
                       for index, (title, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="cell table (TSV)")
    parser.add_argument("--groups", required=True, help="group table (TSV)")
    parser.add_argument("--nets", required=True, help="connection table (TSV)")
    parser.add_argument("--out", required=True, help="folder for the CSV files and summary.txt")
    parser.add_argument("--unattributed-limit", type=float, default=1.0,
                        help="largest share of standard-cell power left without a unit, in percent")
    parser.add_argument("--top", type=int, default=25, help="rows of each function and drive table")
    args = parser.parse_args()

    try:
        cells = read_cells(args.cells)
        groups, method, counts = read_groups(args.groups)
        split = check_totals(cells, groups, method, counts, args.cells)
        loads, drivers = read_nets(args.nets, {cell.name for cell in cells})
        assigned, loops = attribute(cells, loads, drivers)
    except Refused as problem:
        print(f"power_breakdown: {problem}", file=sys.stderr)
        return 1

    standard = [cell for cell in cells if cell.group != "macro"]
    total_mw = split["total"]
    os.makedirs(args.out, exist_ok=True)
    summary = []

    # Groups
    group_rows = [
        ("clock network", split["clock"]),
        ("registers", split["registers"]),
        ("combinational", split["logic"]),
        ("leakage", split["leakage"]),
        ("standard cells", total_mw),
    ]
    write_csv(os.path.join(args.out, "groups.csv"), ["group", "power_mw", "share_pct", "method_mw"],
              [(name, value, 100.0 * value / total_mw, method[key])
               for (name, value), key in zip(group_rows, METHOD_KEYS[:3] + ("leakage", "total"))])
    macro_mw = groups["macro"][3]
    summary.append(f"Standard-cell power by group (mW, typical corner), from {args.cells}\n")
    summary.append(text_table(["group", "mW", "share", "method mW"],
                              [(name, value, 100.0 * value / total_mw, method[key])
                               for (name, value), key in zip(group_rows, ("clock", "registers", "logic", "leakage",
                                                                          "total"))],
                              ["{}", "{:.3f}", "{:.1f} %", "{:.3f}"]))
    summary.append(f"\nThe {sum(1 for cell in cells if cell.group == 'macro')} SRAMs draw {macro_mw:.3f} mW "
                   f"from their Liberty view, left out above.")

    # Units
    units = {}
    rules = {}
    rule_origins = {}
    purity = collections.defaultdict(float)
    ties = collections.Counter()
    for cell in standard:
        unit, rule, share, tie = assigned[cell.name]
        add(units, unit, cell)
        add(rules, rule, cell)
        add(rule_origins, (rule, origin_of(cell)), cell)
        if rule in ("forward", "backward"):
            power = parts(cell)["total_mw"]
            purity[rule, "all"] += power
            if share == 1.0:
                purity[rule, "unanimous"] += power
            elif share < 0.5:
                purity[rule, "plurality"] += power
            if tie:
                ties[rule] += 1
    unit_rows = []
    for key in UNIT_ORDER:
        row = units.get(key)
        if row:
            unit_rows.append([UNIT_LABELS[key], row["cells"]] + [row[name] for name in PART_KEYS]
                             + [100.0 * row["total_mw"] / total_mw])
    unit_header = ["unit", "cells", "clock_mw", "registers_mw", "logic_mw", "leakage_mw", "total_mw", "share_pct"]
    write_csv(os.path.join(args.out, "units.csv"), unit_header, unit_rows)
    unit_formats = ["{}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}", "{:.1f} %"]
    summary.append("\n\nStandard-cell power by unit (mW)\n")
    summary.append("The clock column holds the clock gates of each unit and, in the clock tree row, the tree "
                   "buffers.\n")
    summary.append(text_table(["unit", "cells", "clock", "registers", "logic", "leakage", "total", "share"],
                              unit_rows, unit_formats))

    rule_rows = []
    for rule in ("name", "clock tree", "physical", "forward", "backward", "unattributed"):
        row = rules.get(rule, dict.fromkeys(PART_KEYS, 0.0) | {"cells": 0})
        rule_rows.append([rule, row["cells"], row["total_mw"], 100.0 * row["total_mw"] / total_mw])
    write_csv(os.path.join(args.out, "rules.csv"), ["rule", "cells", "total_mw", "share_pct"], rule_rows)
    origin_rows = []
    for (rule, origin), row in sorted(rule_origins.items(),
                                      key=lambda item: (item[0][0], ORIGIN_ORDER.index(item[0][1]))):
        origin_rows.append([rule, ORIGIN_LABELS[origin], row["cells"], row["total_mw"]])
    write_csv(os.path.join(args.out, "rules_by_origin.csv"), ["rule", "origin", "cells", "total_mw"], origin_rows)
    summary.append("\n\nAttribution rules\n")
    summary.append(__doc__.split("\n\n", 2)[2].split("\n\nTies")[0])
    summary.append("\n" + text_table(["rule", "cells", "mW", "share"], rule_rows,
                                     ["{}", "{:d}", "{:.3f}", "{:.2f} %"]))
    summary.append("\n" + text_table(["rule", "origin", "cells", "mW"],
                                     [row for row in origin_rows if row[0] in ("forward", "backward", "unattributed")],
                                     ["{}", "{}", "{:d}", "{:.3f}"]))
    for rule in ("forward", "backward"):
        walked = purity[rule, "all"]
        if walked:
            summary.append(f"\nOf the {walked:.3f} mW given by the {rule} rule, {purity[rule, 'unanimous']:.3f} mW "
                           f"({100.0 * purity[rule, 'unanimous'] / walked:.1f} %) is in cells whose named cells all lie "
                           f"in one unit, and {purity[rule, 'plurality']:.3f} mW in cells where the winning unit holds "
                           f"less than half of them; {ties[rule]} cells were ties.")
    if loops:
        summary.append(f"\nThe walks met {loops} loops through unnamed cells, which were cut.")
    unattributed_mw = rules.get("unattributed", {"total_mw": 0.0})["total_mw"]
    unattributed_pct = 100.0 * unattributed_mw / total_mw
    summary.append(f"\nUnattributed: {unattributed_mw:.4f} mW, {unattributed_pct:.3f} % of the standard-cell power "
                   f"(limit {args.unattributed_limit} %).")

    # Function, drive and flavor, by origin
    functions = {}
    drives = {}
    flavors = {}
    origins = {}
    for cell in standard:
        origin = origin_of(cell)
        if origin == "physical":
            continue
        bucket = "synthesis" if origin in ("rtl", "synthesis") else origin
        function, drive, flavor = split_master(cell.master)
        add(functions, (bucket, function), cell)
        add(drives, (bucket, function, drive), cell)
        add(flavors, (bucket, flavor), cell)
        add(origins, origin, cell)
    buckets = ["synthesis", "eco", "repair", "port_buffer", "hold", "clock_tree", "other"]
    bucket_labels = dict(ORIGIN_LABELS, synthesis="synthesis")

    def ranked(table):
        return sorted(table.items(), key=lambda item: -item[1]["total_mw"])

    origin_rows = [[ORIGIN_LABELS[key], origins[key]["cells"]] + [origins[key][name] for name in PART_KEYS]
                   for key in ORIGIN_ORDER if key in origins]
    write_csv(os.path.join(args.out, "origins.csv"), ["origin"] + unit_header[1:-1], origin_rows)
    write_csv(os.path.join(args.out, "functions.csv"), ["origin", "function"] + unit_header[1:-1],
              [[bucket_labels[key[0]], key[1], row["cells"]] + [row[name] for name in PART_KEYS]
               for key, row in ranked(functions)])
    write_csv(os.path.join(args.out, "drives.csv"), ["origin", "function", "drive"] + unit_header[1:-1],
              [[bucket_labels[key[0]], key[1], key[2], row["cells"]] + [row[name] for name in PART_KEYS]
               for key, row in ranked(drives)])
    write_csv(os.path.join(args.out, "flavors.csv"), ["origin", "flavor"] + unit_header[1:-1],
              [[bucket_labels[key[0]], key[1], row["cells"]] + [row[name] for name in PART_KEYS]
               for key, row in ranked(flavors)])

    part_formats = ["{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}"]
    part_titles = ["cells", "clock", "registers", "logic", "leakage", "total"]
    summary.append("\n\nStandard-cell power by origin (mW)\n")
    summary.append(text_table(["origin"] + part_titles, origin_rows, ["{}"] + part_formats))
    other = [cell.name for cell in standard if origin_of(cell) == "other"]
    if other:
        summary.append(f"\n{len(other)} cells match no origin by name, such as {', '.join(other[:5])}.")
    for bucket in buckets:
        rows = [(key[1], row) for key, row in ranked(functions) if key[0] == bucket]
        if not rows:
            continue
        limit = args.top if bucket == "synthesis" else 10
        summary.append(f"\n\nBy function, {bucket_labels[bucket]} cells (mW, top {min(limit, len(rows))} "
                       f"of {len(rows)})\n")
        summary.append(text_table(["function"] + part_titles,
                                  [[name, row["cells"]] + [row[key] for key in PART_KEYS] for name, row in rows[:limit]],
                                  ["{}"] + part_formats))
    for bucket in buckets:
        rows = [(f"{key[1]} x{key[2]}", row) for key, row in ranked(drives) if key[0] == bucket]
        if not rows:
            continue
        limit = args.top if bucket == "synthesis" else 10
        summary.append(f"\n\nBy function and drive, {bucket_labels[bucket]} cells (mW, top {min(limit, len(rows))} "
                       f"of {len(rows)})\n")
        summary.append(text_table(["cell"] + part_titles,
                                  [[name, row["cells"]] + [row[key] for key in PART_KEYS] for name, row in rows[:limit]],
                                  ["{}"] + part_formats))
    present = [key for key in buckets if any(key == bucket for bucket, _, _ in drives)]
    strengths = {}
    for (bucket, _, drive), row in drives.items():
        entry = strengths.setdefault(drive, {key: 0.0 for key in present} | {"cells": 0})
        entry[bucket] += row["total_mw"]
        entry["cells"] += row["cells"]
    strength_rows = [[f"x{drive}" if drive != "-" else drive, entry["cells"]] + [entry[key] for key in present]
                     + [sum(entry[key] for key in present)]
                     for drive, entry in sorted(strengths.items(),
                                                key=lambda item: -sum(item[1][key] for key in present))]
    write_csv(os.path.join(args.out, "drive_strengths.csv"),
              ["drive", "cells"] + [f"{key}_mw" for key in present] + ["total_mw"], strength_rows)
    summary.append("\n\nBy drive strength, every function (mW)\n")
    summary.append(text_table(["drive", "cells"] + [bucket_labels[key] for key in present] + ["total"], strength_rows,
                              ["{}", "{:d}"] + ["{:.3f}"] * (len(present) + 1)))

    summary.append("\n\nBy Vt flavor (mW)\n")
    summary.append(text_table(["origin", "flavor"] + part_titles,
                              [[bucket_labels[key[0]], key[1], row["cells"]] + [row[name] for name in PART_KEYS]
                               for key, row in sorted(flavors.items(),
                                                      key=lambda item: (buckets.index(item[0][0]), item[0][1]))],
                              ["{}", "{}"] + part_formats))

    # Registers
    registers = [cell for cell in standard if cell.group == "sequential"]
    register_units = {}
    for cell in registers:
        unit = assigned[cell.name][0]
        row = register_units.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += cell.clock_pin
        row[2] += cell.internal - cell.clock_pin
        row[3] += cell.switching
        row[4] += cell.leakage
    register_rows = [[UNIT_LABELS[key]] + register_units[key] + [sum(register_units[key][1:])]
                     for key in UNIT_ORDER if key in register_units]
    totals = [sum(row[index] for row in register_rows) for index in range(1, 7)]
    register_rows.append(["all registers"] + totals)
    write_csv(os.path.join(args.out, "registers.csv"),
              ["unit", "registers", "clock_pin_internal_mw", "data_internal_mw", "switching_mw", "leakage_mw",
               "total_mw"], register_rows)
    summary.append("\n\nRegisters: internal power of the clock pins against the rest (mW)\n")
    summary.append("The clock pin figure is the internal power that each register keeps when all its other pins are "
                   "given no transitions at their own duty, which is the energy of its clock pin's own transitions. "
                   "The data part is the rest of the internal power: the data, scan and scan-enable pins and the "
                   "clock-to-output arcs of the registers whose output toggles. Switching power is that of the "
                   "output nets.\n")
    summary.append(text_table(["unit", "registers", "clock pin", "data internal", "switching", "leakage", "total"],
                              register_rows, ["{}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}"]))
    clock_share = 100.0 * totals[1] / (totals[1] + totals[2] + totals[3]) if totals[1] + totals[2] + totals[3] else 0.0
    summary.append(f"\nThe clock pins draw {totals[1]:.3f} mW, {clock_share:.1f} % of the registers' "
                   f"{totals[1] + totals[2] + totals[3]:.3f} mW of dynamic power.")

    # Cells with their unit
    write_csv(os.path.join(args.out, "cells.csv"),
              ["instance", "master", "group", "unit", "rule", "unit_share", "origin", "total_mw"],
              [[cell.name, cell.master, cell.group, UNIT_LABELS[assigned[cell.name][0]], assigned[cell.name][1],
                assigned[cell.name][2], ORIGIN_LABELS[origin_of(cell)], parts(cell)["total_mw"]]
               for cell in standard if origin_of(cell) != "physical"])

    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print(f"power_breakdown: {total_mw:.3f} mW of standard cells in {len(units)} rows, "
          f"{unattributed_pct:.3f} % unattributed, tables in {args.out}")
    if unattributed_pct > args.unattributed_limit:
        print(f"power_breakdown: {unattributed_pct:.3f} % of the standard-cell power has no unit, "
              f"more than the limit of {args.unattributed_limit} %", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
