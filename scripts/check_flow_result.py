#!/usr/bin/env python3
"""Fails on negative slack or router violations in the flow's reports that signoff/pending doesn't list."""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"(setup|hold)\s+WNS\s+(-?\d+(?:\.\d+)?)\s+ps")
CORNER = re.compile(r"^(slow|fast)\s")
VIOLATIONS = re.compile(r"^router (?:DRC )?violations\s+(\d+)\s*$")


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
    parser.add_argument("reports", nargs="+", help="report_MODE.rpt files of the flow's last stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending) if Path(args.pending).exists() else []
    failures = []
    for report in args.reports:
        # A later section of a report (extracted after estimated parasitics) replaces an earlier one
        found = {}
        for line in Path(report).read_text().splitlines():
            corner = CORNER.match(line)
            for kind, value in SLACK.findall(line):
                found[(corner.group(1) if corner else "", kind)] = float(value)
            match = VIOLATIONS.match(line)
            if match:
                found["routing"] = int(match.group(1))
        for kind in ("setup", "hold"):
            slacks = {key: value for key, value in found.items() if key != "routing" and key[1] == kind}
            if not slacks:
                failures.append(f"{report}: no {kind} WNS line")
            for (corner, _), value in sorted(slacks.items()):
                where = f" at {corner}" if corner else ""
                if value < 0 and not listed(keys, "slack"):
                    failures.append(f"{report}: {kind} WNS {value} ps{where}, and no pending row lists slack")
        if found.get("routing", 0) > 0 and not listed(keys, "routing"):
            failures.append(f"{report}: {found['routing']} router violations, and no pending row lists routing")

    for failure in failures:
        print("FAIL", failure)
    print("check_flow_result:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
