#!/usr/bin/env python3
"""Hold slack shift from one timing of a database to another, by endpoint class."""
import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slacks[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slack '{fields[2]}' is not a number")
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="list from scripts/hold_classes.tcl, the earlier estimate")
    parser.add_argument("after", help="list of the same database family, timed later")
    parser.add_argument("--limit", type=float, default=20.0,
                        help="compare endpoints under this slack (ps) in the earlier list")
    arguments = parser.parse_args()
    before = read(arguments.before)
    after = read(arguments.after)
    shifts = {}
    missing = {}
    for endpoint, (kind, slack) in before.items():
        if slack >= arguments.limit:
            continue
        if endpoint not in after:
            missing[kind] = missing.get(kind, 0) + 1
            continue
        shifts.setdefault(kind, []).append(after[endpoint][1] - slack)
    if not shifts:
        sys.exit("FAIL no endpoint lies in both lists")
    print(f"{'class':18} {'endpoints':>9} {'mean ps':>8} {'5% ps':>8} {'worst ps':>9} {'not in later':>12}")
    for kind in sorted(shifts):
        values = sorted(shifts[kind])
        low = values[int(0.05 * (len(values) - 1))]
        print(f"{kind:18} {len(values):9d} {statistics.mean(values):8.1f} {low:8.1f} {values[0]:9.1f} {missing.get(kind, 0):12d}")


if __name__ == "__main__":
    main()
