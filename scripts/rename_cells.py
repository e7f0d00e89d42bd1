#!/usr/bin/env python3
"""Copy of a flat netlist with some cells renamed, from a table's cell and register columns."""
import csv
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: rename_cells.py NETLIST OUT TABLE")
source, target, table = sys.argv[1:]
rows = [line for line in open(table) if not line.startswith("#")]
names = {row["cell"]: row["register"] for row in csv.DictReader(rows)}
if not names:
    sys.exit(f"rename_cells: {table} names no cell")
text = open(source).read()
for cell, register in names.items():
    escaped = "\\" + register + " "
    if escaped in text:
        sys.exit(f"rename_cells: {register} is already in {source}")
    pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(cell) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text)
    if count != 1:
        sys.exit(f"rename_cells: {cell} is instantiated {count} times in {source}, not once")
open(target, "w").write(text)
print(f"rename_cells: {len(names)} cells renamed")
