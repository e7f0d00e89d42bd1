#!/usr/bin/env python3
"""Compare the result stream of one bench run on two designs, word for word and cycle for cycle."""

import argparse
import sys

SHOWN = 5


def read_stream(path):
    """Results as (cycle, word) pairs, after the log's own checks. Returns the results or a message."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"{path}: cannot be read ({error.strerror})"
    if not lines:
        return None, f"{path}: empty log"
    if not lines[-1].startswith("end "):
        return None, f"{path}: cut short, no end line after {len(lines)} lines"

    results = []
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split(" ", 1)
        if len(fields) != 2 or not fields[0].isdigit():
            return None, f"{path}: line {number} is not a cycle and a word: '{line}'"
        results.append((int(fields[0]), fields[1]))

    end = lines[-1].split()
    if len(end) != 3 or not end[1].isdigit() or not end[2].isdigit():
        return None, f"{path}: unreadable end line '{lines[-1]}'"
    if int(end[2]) != len(results):
        return None, f"{path}: end line counts {end[2]} results, the log holds {len(results)}"
    if not results:
        return None, f"{path}: no result in the log"
    cycles = [cycle for cycle, _ in results]
    if cycles != sorted(set(cycles)):
        return None, f"{path}: cycles not rising"
    return results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="log of the reference design")
    parser.add_argument("derivative", help="log of the derivative")
    parser.add_argument("--run", required=True, help="name of the bench run, for the messages")
    parser.add_argument("--names", nargs=2, default=["reference", "derivative"],
                        help="names of the two designs, for the messages")
    arguments = parser.parse_args()
    run = arguments.run
    names = arguments.names

    streams = []
    for path in (arguments.reference, arguments.derivative):
        results, message = read_stream(path)
        if message:
            print(f"stream {run}: {message}")
            return 1
        streams.append(results)
    reference, derivative = streams

    # Each result with the same index is compared; a missing or extra result is named by the
    # counts and by the first place where the streams part.
    differences = []
    for index, ((cycle_a, word_a), (cycle_b, word_b)) in enumerate(zip(reference, derivative)):
        if word_a != word_b and cycle_a != cycle_b:
            differences.append(f"result {index}: word {word_a} at cycle {cycle_a} in {names[0]}, "
                               f"word {word_b} at cycle {cycle_b} in {names[1]}")
        elif word_a != word_b:
            differences.append(f"result {index} at cycle {cycle_a}: word {word_a} in {names[0]}, "
                               f"{word_b} in {names[1]}")
        elif cycle_a != cycle_b:
            differences.append(f"result {index}, word {word_a}: cycle {cycle_a} in {names[0]}, {cycle_b} in "
                               f"{names[1]}, shifted by {cycle_b - cycle_a:+d}")

    failed = False
    if len(reference) != len(derivative):
        failed = True
        where = differences[0] if differences else f"result {min(len(reference), len(derivative))}"
        print(f"stream {run}: {len(derivative)} results in {names[1]} against {len(reference)} in {names[0]}, "
              f"first difference at {where}")
    elif differences:
        failed = True
        print(f"stream {run}: {len(differences)} of {len(reference)} results differ")
        for difference in differences[:SHOWN]:
            print(f"stream {run}: {difference}")

    if failed:
        return 1
    print(f"stream {run}: {len(reference)} results equal word for word and cycle for cycle "
          f"(cycles {reference[0][0]} to {reference[-1][0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
