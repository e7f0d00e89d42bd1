#!/usr/bin/env python3
"""Rewrites the cosine and sine tables in projection_lane.sv (--check only compares)."""

import math
import pathlib
import sys

TARGET = pathlib.Path(__file__).with_name("projection_lane.sv")
BEGIN = "  // coefficient tables begin, written by coefficient_table.py\n"
END = "  // coefficient tables end\n"


def coefficient(function, phi):
    return math.floor(16384 * function(2 * math.pi * (phi + 0.5) / 64) + 0.5)


def literal(value):
    sign = "-" if value < 0 else ""
    return f"{sign}16'sd{abs(value)}".rjust(11)


def table(name, function):
    values = [literal(coefficient(function, phi)) for phi in range(64)]
    rows = [", ".join(values[start:start + 8]) for start in range(0, 64, 8)]
    body = ",\n".join(f"    {row}" for row in rows)
    return f"  localparam logic signed [15:0] {name} [64] = '{{\n{body}\n  }};\n"


def main():
    text = TARGET.read_text()
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    block = table("COSINE", math.cos) + "\n" + table("SINE", math.sin)
    updated = head + BEGIN + block + END + tail
    if "--check" in sys.argv[1:]:
        if updated != text:
            print(f"{TARGET.name}: coefficient tables are out of date")
            return 1
        return 0
    TARGET.write_text(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
