#!/usr/bin/env python3
"""Joins the sessions of flow/cell_margins.tcl into one row per cell, with its histogram, candidates and clock tree."""
import argparse
import collections
import csv
import math
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SESSIONS = tuple(f"{corner}_{mode}" for corner in CORNERS for mode in MODES)
TOLERANCE_PS = 0.5

SETUP_BINS = ((10, "<10"), (25, "10-25"), (50, "25-50"), (100, "50-100"), (200, "100-200"), (math.inf, ">200"))
HOLD_BINS = ((5, "<5"), (10, "5-10"), (20, "10-20"), (50, "20-50"), (math.inf, ">50"))
UNTIMED = "untimed"
CLASSES = ("synthesized", "repair", "port", "hold", "clock", "tie")

# Downsizing or an LVT-to-RVT swap needs this much margin
CANDIDATE_SETUP_PS = 50.0
CANDIDATE_HOLD_PS = 10.0
REMOVAL_HOLD_PS = 20.0
HOLD_KEPT_PS = 10.0

# Early cell derate of the constraints, by which a removed hold buffer's delay is lost on the early path
EARLY_DERATE = 0.95

SLEW_BINS = ((10, "<10"), (20, "10-20"), (30, "20-30"), (40, "30-40"), (60, "40-60"), (math.inf, ">60"))
LIGHT_FANOUT = 2

MASTER = re.compile(r"^(?P<function>.+?)(?P<size>xp?\d+(?:p\d+)?f?)_ASAP7_75t_(?P<vt>[A-Z]+)$")


class Refused(Exception):
    pass


def read_tsv(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except FileNotFoundError:
        raise Refused(f"{path} is missing")


def number(text):
    return None if text in ("-", "", None) else float(text)


def numbers(text):
    return [number(part) for part in text.split(",")] if text else []


def read_session(folder, session):
    figures = {}
    for row in read_tsv(f"{folder}/{session}.figures.tsv"):
        figures[row["key"]] = row["value"]
    for key in ("worst_max", "worst_min", "wns_max", "wns_min", "tns_max", "tns_min", "cells", "cell_worst_max",
                "cell_worst_min", "unset_setup_cells", "unset_hold_cells"):
        if key not in figures:
            raise Refused(f"{session}: {folder}/{session}.figures.tsv holds no {key}")
    cells = {}
    for row in read_tsv(f"{folder}/{session}.cells.tsv"):
        cells[row["instance"]] = row
    if len(cells) != int(figures["cells"]):
        raise Refused(f"{session}: {len(cells)} cell rows, the session wrote {figures['cells']}")
    for side, column in (("max", "setup_ps"), ("min", "hold_ps")):
        slacks = [value for value in (number(row[column]) for row in cells.values()) if value is not None]
        tool = float(figures[f"worst_{side}"])
        lowest = min(slacks) if slacks else None
        if lowest is None or abs(lowest - tool) > TOLERANCE_PS:
            raise Refused(f"{session}: the per-cell minimum {column} is {lowest} ps, the tool's worst {side} slack {tool} ps")
    sinks = read_tsv(f"{folder}/{session}.clock.tsv")
    try:
        with open(f"{folder}/{session}.clock.rpt") as stream:
            report = stream.read()
    except FileNotFoundError:
        raise Refused(f"{folder}/{session}.clock.rpt is missing")
    return {"figures": figures, "cells": cells, "sinks": sinks, "report": report}


def cell_class(row):
    name, master = row["instance"], row["master"]
    if row["clocks"] != "-":
        return "clock"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if re.match(r"hold\d+$", name):
        return "hold"
    if re.match(r"(rebuffer|split|wire|load_slew)\d+$", name):
        return "repair"
    if re.match(r"(input|output)(\d+|_)", name):
        return "port"
    return "synthesized"


def bin_of(value, bins):
    if value is None:
        return UNTIMED
    for bound, label in bins:
        if value < bound:
            return label
    return bins[-1][1]


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def text(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def join(sessions):
    first = sessions[SESSIONS[0]]["cells"]
    for session in SESSIONS[1:]:
        other = sessions[session]["cells"]
        if other.keys() != first.keys():
            lost = sorted(first.keys() ^ other.keys())
            raise Refused(f"{session} and {SESSIONS[0]} differ in {len(lost)} instances, for example {lost[0]}")
    table = []
    for name, base in first.items():
        rows = {session: sessions[session]["cells"][name] for session in SESSIONS}
        for session, row in rows.items():
            if row["master"] != base["master"]:
                raise Refused(f"{name} is {row['master']} in {session} and {base['master']} in {SESSIONS[0]}")
        match = MASTER.match(base["master"])
        setup_by_mode = {mode: number(rows[f"SS_{mode}"]["setup_ps"]) for mode in MODES}
        setup_ss = worst(setup_by_mode.values())
        hold = {corner: worst(number(rows[f"{corner}_{mode}"]["hold_ps"]) for mode in MODES) for corner in CORNERS}

        # The least margin over every session, because the limits differ by corner: the kit's SS
        # SIMPLE library defaults to 4000 ps where its FF one gives 320 ps.
        slew_margin = slew = slew_limit = slew_session = None
        cap_margin = load = cap_limit = None
        for session, row in rows.items():
            for value, limit in zip(numbers(row["slew_ps"]), numbers(row["slew_limit_ps"])):
                if value is not None and limit is not None and (slew_margin is None or limit - value < slew_margin):
                    slew_margin, slew, slew_limit, slew_session = limit - value, value, limit, session
            for value, limit in zip(numbers(row["load_ff"]), numbers(row["cap_limit_ff"])):
                if value is not None and limit is not None and (cap_margin is None or limit - value < cap_margin):
                    cap_margin, load, cap_limit = limit - value, value, limit
        arc_ff = worst(number(rows[f"FF_{mode}"]["arc_min_ps"]) for mode in MODES)
        table.append({
            "instance": name,
            "master": base["master"],
            "class": cell_class(base),
            "function": match["function"] if match else base["master"],
            "size": match["size"] if match else "-",
            "vt": match["vt"] if match else "-",
            "clocks": base["clocks"],
            "fanout": base["fanout"],
            "setup_ss_ps": setup_ss,
            "setup_ss_mode": "-" if setup_ss is None else min((mode for mode in MODES if setup_by_mode[mode] is not None),
                                                              key=lambda mode: setup_by_mode[mode]),
            "hold_ff_ps": hold["FF"],
            "hold_tt_ps": hold["TT"],
            "hold_ss_ps": hold["SS"],
            "slew_ps": slew,
            "slew_limit_ps": slew_limit,
            "slew_margin_ps": slew_margin,
            "slew_session": slew_session or "-",
            "load_ff": load,
            "cap_limit_ff": cap_limit,
            "cap_margin_ff": cap_margin,
            "input_caps_tt_ff": rows["TT_func"]["input_caps_ff"] or "-",
            "input_slew_ss_ps": max((value for value in (number(rows[f"SS_{mode}"]["input_slew_ps"]) for mode in MODES)
                                     if value is not None), default=None),
            "arc_min_ff_ps": arc_ff,
            "driver": rows["SS_func"]["driver"],
        })
    return table


COLUMNS = ("instance", "master", "class", "function", "size", "vt", "clocks", "fanout", "setup_ss_ps", "setup_ss_mode",
           "hold_ff_ps", "hold_tt_ps", "hold_ss_ps", "slew_ps", "slew_limit_ps", "slew_margin_ps", "slew_session",
           "load_ff", "cap_limit_ff", "cap_margin_ff", "input_caps_tt_ff", "input_slew_ss_ps", "arc_min_ff_ps", "driver")


def write_table(path, table):
    with open(path, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in table:
            stream.write("\t".join(text(row[key]) if isinstance(row[key], float) or row[key] is None else str(row[key])
                                   for key in COLUMNS) + "\n")


def histogram(table, lines):
    setup_labels = [label for _, label in SETUP_BINS] + [UNTIMED]
    hold_labels = [label for _, label in HOLD_BINS] + [UNTIMED]
    rows = []
    for name in CLASSES:
        members = [row for row in table if row["class"] == name]
        counts = collections.Counter((bin_of(row["setup_ss_ps"], SETUP_BINS), bin_of(row["hold_ff_ps"], HOLD_BINS))
                                     for row in members)
        lines.append(f"\n{name}: {len(members)} cells, setup at SS (rows) against hold at FF (columns), ps")
        lines.append(f"{'setup':>8} " + " ".join(f"{label:>7}" for label in hold_labels) + f" {'total':>7}")
        for setup in setup_labels:
            cells = [counts[(setup, hold)] for hold in hold_labels]
            lines.append(f"{setup:>8} " + " ".join(f"{count:>7}" for count in cells) + f" {sum(cells):>7}")
            rows.append([name, setup] + [str(count) for count in cells])
    return ["class", "setup_ss"] + [f"hold_ff_{label}" for label in hold_labels], rows


def candidates(table, lines):
    chosen = collections.Counter()
    light = collections.Counter()
    totals = collections.Counter()
    for row in table:
        totals[row["class"]] += 1
        if row["setup_ss_ps"] is None or row["hold_ff_ps"] is None:
            continue
        if row["setup_ss_ps"] >= CANDIDATE_SETUP_PS and row["hold_ff_ps"] >= CANDIDATE_HOLD_PS:
            key = (row["class"], row["function"], row["size"], row["vt"])
            chosen[key] += 1
            if row["slew_ps"] is not None and row["slew_ps"] < 0.5 * row["slew_limit_ps"]:
                light[key] += 1
    lines.append(f"\nCandidates: setup at SS >= {CANDIDATE_SETUP_PS:.0f} ps and hold at FF >= {CANDIDATE_HOLD_PS:.0f} ps")
    lines.append(f"{'class':<12} {'cells':>7} {'chosen':>7} {'LVT':>7} {'slew<half':>9}")
    for name in CLASSES:
        keys = [key for key in chosen if key[0] == name]
        lines.append(f"{name:<12} {totals[name]:>7} {sum(chosen[key] for key in keys):>7} "
                     f"{sum(chosen[key] for key in keys if key[3] == 'L'):>7} {sum(light[key] for key in keys):>9}")
    rows = [[*key, str(chosen[key]), str(light[key])]
            for key in sorted(chosen, key=lambda key: (CLASSES.index(key[0]), -chosen[key], key))]
    return ["class", "function", "size", "vt", "cells", "slew_below_half"], rows


def hold_buffers(table, lines):
    buffers = {row["instance"]: row for row in table if row["class"] == "hold"}

    # Hold buffers in series share their paths, so their margin is spent once for the whole chain.
    def head(name):
        while buffers[name]["driver"] in buffers:
            name = buffers[name]["driver"]
        return name
    chains = collections.defaultdict(list)
    for name in buffers:
        chains[head(name)].append(name)

    removable = set()
    for members in chains.values():
        slack = worst(buffers[name]["hold_ff_ps"] for name in members)
        if slack is None or slack <= REMOVAL_HOLD_PS:
            continue
        for name in sorted(members, key=lambda name: buffers[name]["arc_min_ff_ps"] or math.inf):
            arc = buffers[name]["arc_min_ff_ps"]
            if arc is None or slack - EARLY_DERATE * arc < HOLD_KEPT_PS:
                break
            slack -= EARLY_DERATE * arc
            removable.add(name)

    rows = []
    above = 0
    for name, row in sorted(buffers.items(), key=lambda item: -(item[1]["hold_ff_ps"] or -math.inf)):
        if row["hold_ff_ps"] is not None and row["hold_ff_ps"] > REMOVAL_HOLD_PS:
            above += 1
        chain = head(name)
        rows.append([name, row["master"], chain, str(len(chains[chain])), text(row["hold_ff_ps"]), text(row["hold_tt_ps"]),
                     text(row["hold_ss_ps"]), text(row["arc_min_ff_ps"]), "yes" if name in removable else "no"])
    arcs = [row["arc_min_ff_ps"] for row in buffers.values() if row["arc_min_ff_ps"] is not None]
    lengths = collections.Counter(len(members) for members in chains.values())
    lines.append(f"\nHold buffers: {len(buffers)} in {len(chains)} chains ("
                 + ", ".join(f"{count} of {length}" for length, count in sorted(lengths.items())) + ")")
    lines.append(f"  on paths with more than {REMOVAL_HOLD_PS:.0f} ps of hold at FF: {above}")
    lines.append(f"  removable with at least {HOLD_KEPT_PS:.0f} ps of hold left at FF on each chain, each taking off its "
                 f"own FF delay times the early derate {EARLY_DERATE}: {len(removable)}")
    if arcs:
        lines.append(f"  FF arc delay: min {min(arcs):.1f}, median {statistics.median(arcs):.1f}, max {max(arcs):.1f} ps")
    by_master = collections.Counter(row["master"] for row in buffers.values())
    lines.append("  masters: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    return ["instance", "master", "chain", "chain_length", "hold_ff_ps", "hold_tt_ps", "hold_ss_ps", "arc_min_ff_ps",
            "removable"], rows


def tool_clock_figures(report):
    found = collections.defaultdict(dict)
    clock = None
    for line in report.splitlines():
        match = re.match(r"Clock (\S+)$", line.strip())
        if match:
            clock = match[1]
            continue
        figures = found[clock]
        if match := re.match(r"\s*(-?[0-9.]+) (setup|hold) skew$", line):
            figures[f"{match[2]}_skew"] = float(match[1])
        elif (match := re.match(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$", line)) and "latency_min" not in figures:
            figures["latency_min"], figures["latency_max"] = float(match[1]), float(match[2])
        elif (match := re.match(r"\s*(-?[0-9.]+) skew$", line)) and "skew" not in figures:
            figures["skew"] = float(match[1])
    return found


def clock_tree(table, sessions, lines):
    cells = [row for row in table if row["class"] == "clock"]
    names = {row["instance"] for row in cells}
    drivers = {name: sessions["SS_func"]["cells"][name]["driver"] for name in names}
    child_cells = collections.Counter(driver for driver in drivers.values())
    child_sinks = collections.Counter(sink["driver"] for sink in sessions["SS_func"]["sinks"])
    lost = sorted(driver for driver in drivers.values() if driver not in names and driver != "port")
    if lost:
        raise Refused(f"SS_func: {len(lost)} clock tree cells are fed by cells outside the tree, for example {lost[0]}")

    rows = []
    roles = {}
    for row in sorted(cells, key=lambda row: row["instance"]):
        name = row["instance"]
        kind = "clock gate" if row["function"] == "ICG" else "inverter" if row["function"].startswith("INV") else "buffer"
        role = "leaf" if not child_cells[name] else "branch" if not child_sinks[name] else "mixed"
        roles[name] = (kind, role)
        rows.append([name, row["master"], kind, role, row["clocks"], drivers[name], str(child_cells[name]),
                     str(child_sinks[name]), text(row["load_ff"]), text(row["input_slew_ss_ps"]), text(row["slew_ps"]),
                     row["slew_session"], text(row["setup_ss_ps"]), text(row["hold_ff_ps"])])
    by_master = collections.Counter((row["master"], roles[row["instance"]][1]) for row in cells)
    lines.append(f"\nClock tree: {len(cells)} cells, by master and role (leaf: drives clock pins only, branch: "
                 f"tree cells only, mixed: both)")
    for master in sorted({master for master, _ in by_master}, key=lambda master: -sum(
            count for (other, _), count in by_master.items() if other == master)):
        counts = {role: by_master[(master, role)] for role in ("leaf", "branch", "mixed")}
        lines.append(f"  {master:<24} {sum(counts.values()):>5}   " + ", ".join(f"{role} {count}" for role, count in counts.items()))

    for session in ("SS_func", "FF_func", "SS_shift", "FF_shift"):
        sinks = sessions[session]["sinks"]
        for clock in ("clk_core", "pclk"):
            mine = [sink for sink in sinks if sink["clocks"] == clock]
            slews = [number(sink["slew_ps"]) for sink in mine if number(sink["slew_ps"]) is not None]
            registers = [sink for sink in mine if sink["kind"] == "register"]
            late = [number(sink["latency_max_ps"]) for sink in registers]
            early = [number(sink["latency_min_ps"]) for sink in registers]
            macros = [number(sink["latency_max_ps"]) for sink in mine if sink["kind"] == "macro"]
            if not late or None in late or None in early:
                raise Refused(f"{session}: {clock} has registers without a propagated arrival")
            spread = collections.Counter(bin_of(slew, SLEW_BINS) for slew in slews)
            lines.append(f"\n{session} {clock}: {len(registers)} registers and {len(macros)} SRAMs")
            lines.append(f"  clock pin slew: max {max(slews):.1f} ps, mean {statistics.mean(slews):.1f}; "
                         + ", ".join(f"{label} {spread[label]}" for _, label in SLEW_BINS))
            lines.append(f"  late latency at the registers: min {min(late):.1f}, max {max(late):.1f}, mean "
                         f"{statistics.mean(late):.1f}, spread {max(late) - min(late):.1f} ps")
            lines.append(f"  early latency at the registers: min {min(early):.1f}, max {max(early):.1f}, mean "
                         f"{statistics.mean(early):.1f}, spread {max(early) - min(early):.1f} ps")
            if macros:
                lines.append(f"  late latency at the SRAMs: {min(macros):.1f} to {max(macros):.1f} ps")
            tool = tool_clock_figures(sessions[session]["report"]).get(clock, {})
            lines.append("  the tool's report_clock_latency and report_clock_skew: " + ", ".join(
                f"{key} {tool[key]:.1f}" for key in ("latency_min", "latency_max", "skew", "setup_skew", "hold_skew")
                if key in tool) + " ps")

    # Buffers that feed one or two pins. The tree builder may have placed them for delay rather than
    # slew, so taking one out moves the latency of its branch.
    macro_sinks = collections.Counter(sink["driver"] for sink in sessions["SS_func"]["sinks"] if sink["kind"] == "macro")
    children = collections.defaultdict(list)
    for name, driver in drivers.items():
        children[driver].append(roles[name][0])
    groups = collections.defaultdict(list)
    for row in cells:
        name = row["instance"]
        if roles[name][0] != "buffer" or child_cells[name] + child_sinks[name] > LIGHT_FANOUT:
            continue
        if child_sinks[name] and macro_sinks[name]:
            group = "feeding an SRAM"
        elif child_sinks[name]:
            group = "feeding " + ("one register clock pin" if child_sinks[name] == 1 else "two register clock pins")
        else:
            group = "feeding " + " and ".join(sorted(children[name]))
        groups[group].append(row)
    lines.append(f"\nClock buffers that feed {LIGHT_FANOUT} pins or fewer: {sum(len(rows) for rows in groups.values())}")
    for group, mine in sorted(groups.items(), key=lambda item: -len(item[1])):
        slews = [row["slew_ps"] for row in mine if row["slew_ps"] is not None]
        loads = [row["load_ff"] for row in mine if row["load_ff"] is not None]
        by_master = collections.Counter(row["master"] for row in mine)
        lines.append(f"  {group}: {len(mine)}, load {min(loads):.2f} to {max(loads):.2f} fF, output slew up to "
                     f"{max(slews):.1f} ps; " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    for clock in ("clk_core", "pclk"):
        mine = [row for row in cells if row["clocks"] == clock]
        gates = sum(1 for row in mine if roles[row["instance"]][0] == "clock gate")
        pins = sum(1 for sink in sessions["SS_func"]["sinks"] if sink["clocks"] == clock)
        lines.append(f"  {clock}: {len(mine) - gates} buffers and {gates} clock gates for {pins} clock pins")
    return ["instance", "master", "kind", "role", "clocks", "driver", "tree_cells_fed", "clock_pins_fed", "load_ff",
            "input_slew_ss_ps", "slew_ps", "slew_session", "setup_ss_ps", "hold_ff_ps"], rows


def write_rows(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", help="folder of the session files, SS_func.cells.tsv and so on")
    parser.add_argument("--out", help="folder of the tables (default: the sessions' folder)")
    args = parser.parse_args()
    out = args.out or args.sessions

    try:
        sessions = {}
        for session in SESSIONS:
            sessions[session] = read_session(args.sessions, session)
        lines = ["Worst slack of each session, ps (the tool's report_worst_slack, report_wns, report_tns; per-cell minimum)"]
        lines.append(f"{'session':<9} {'setup':>9} {'cells':>9} {'wns':>7} {'tns':>7} {'hold':>9} {'cells':>9} {'wns':>7} {'tns':>7}"
                     f" {'unset setup':>11} {'unset hold':>10}")
        for session in SESSIONS:
            figures = sessions[session]["figures"]
            lines.append(f"{session:<9} {float(figures['worst_max']):>9.2f} {float(figures['cell_worst_max']):>9.2f} "
                         f"{float(figures['wns_max']):>7.2f} {float(figures['tns_max']):>7.2f} "
                         f"{float(figures['worst_min']):>9.2f} {float(figures['cell_worst_min']):>9.2f} "
                         f"{float(figures['wns_min']):>7.2f} {float(figures['tns_min']):>7.2f} "
                         f"{figures['unset_setup_cells']:>11} {figures['unset_hold_cells']:>10}")
        table = join(sessions)
        write_table(f"{out}/margins.tsv", table)
        untimed = sum(1 for row in table if row["setup_ss_ps"] is None and row["hold_ff_ps"] is None)
        lines.append(f"\n{len(table)} cells, {untimed} untimed at SS for setup and at FF for hold in both modes")
        write_rows(f"{out}/histogram.tsv", *histogram(table, lines))
        write_rows(f"{out}/candidates.tsv", *candidates(table, lines))
        write_rows(f"{out}/hold_buffers.tsv", *hold_buffers(table, lines))
        write_rows(f"{out}/clock_tree.tsv", *clock_tree(table, sessions, lines))
    except Refused as problem:
        print(f"cell_margins: {problem}", file=sys.stderr)
        return 1
    with open(f"{out}/summary.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
