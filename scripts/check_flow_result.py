#!/usr/bin/env python3
"""Fails on negative slack, limit or router violations in the flow's reports that signoff/pending doesn't list."""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"(setup|hold)\s+WNS\s+(-?\d+(?:\.\d+)?)\s+ps")
SCENE = re.compile(r"^(?:(func|shift)\s+)?(slow|fast)\s")
VIOLATIONS = re.compile(r"^router (?:DRC )?violations\s+(\d+)\s*$")
LIMITS = re.compile(r"^max slew violations (\d+), max capacitance violations (\d+), max fanout violations (\d+)\s*$")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    # A pending row NAME:CHECK or NAME:CHECK:ITEM covers the check
    return any(key.split(":")[1:2] == [check] for key in keys if ":" in key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="the flow's reports (report_MODE.rpt, route.rpt, eco.rpt)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending) if Path(args.pending).exists() else []
    failures = []
    for report in args.reports:
        # A later section of a report (extracted after estimated parasitics) replaces an earlier one
        found = {}
        slacks = {}
        sections = set()
        for line in Path(report).read_text().splitlines():
            scene = SCENE.match(line)
            for kind, value in SLACK.findall(line):
                slacks[(" ".join(filter(None, scene.groups())) if scene else "", kind)] = float(value)
            match = VIOLATIONS.match(line)
            if match:
                found["routing"] = int(match.group(1))
            elif line.startswith("router "):
                failures.append(f"{report}: unread line '{line}'")
            match = LIMITS.match(line)
            if match:
                found.update(zip(("slew", "capacitance", "fanout"), map(int, match.groups())))
            elif line.startswith("max slew violations"):
                failures.append(f"{report}: unread line '{line}'")
            if line.startswith(("before (", "after (")):
                sections.add(line.split()[0])
        # A report with figures from before a change must also hold those from after it
        if "before" in sections and "after" not in sections:
            failures.append(f"{report}: no after section")
        for kind in ("setup", "hold"):
            kind_slacks = {key: value for key, value in slacks.items() if key[1] == kind}
            if not kind_slacks:
                failures.append(f"{report}: no {kind} WNS line")
            for (scene, _), value in sorted(kind_slacks.items()):
                where = f" at {scene}" if scene else ""
                if value < 0 and not listed(keys, "slack"):
                    failures.append(f"{report}: {kind} WNS {value} ps{where}, and no pending row lists slack")
        if found.get("routing", 0) > 0 and not listed(keys, "routing"):
            failures.append(f"{report}: {found['routing']} router violations, and no pending row lists routing")
        for limit in ("slew", "capacitance", "fanout"):
            if found.get(limit, 0) > 0 and not listed(keys, "electrical"):
                failures.append(f"{report}: {found[limit]} max {limit} violations, and no pending row lists electrical")

    for failure in failures:
        print("FAIL", failure)
    print("check_flow_result:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
