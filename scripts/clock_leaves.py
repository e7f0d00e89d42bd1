#!/usr/bin/env python3
"""Table of the clock nets that took a spare flop: arrival spread before and after, at each corner."""
import csv
import sys

if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    sys.exit("usage: clock_leaves.py CORNER BEFORE.csv AFTER.csv [CORNER BEFORE.csv AFTER.csv ...]")

print(f"{'corner':6s} {'net':28s} {'spare':18s} {'sinks':>5s} {'spread before':>14s} {'spread after':>13s} "
      f"{'max before':>11s} {'max after':>10s} {'spare':>7s}")
for corner, before_path, after_path in zip(*[iter(sys.argv[1:])] * 3):
    before = {row["net"]: row for row in csv.DictReader(open(before_path))}
    after = {row["net"]: row for row in csv.DictReader(open(after_path))}
    if not after:
        sys.exit(f"{after_path}: no net")
    for net, row in after.items():
        old = before.get(net)
        if old is None or old["sinks"] != row["sinks"]:
            sys.exit(f"{net}: the layouts differ in the net's other sinks")
        print(f"{corner:6s} {net:28s} {row['spare']:18s} {row['sinks']:>5s} {float(old['spread_ps']):11.1f} ps "
              f"{float(row['spread_ps']):10.1f} ps {float(old['max_ps']):8.1f} ps {float(row['max_ps']):7.1f} ps "
              f"{row['spare_ps']:>7s}")
