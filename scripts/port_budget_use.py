#!/usr/bin/env python3
"""Print the port budget use table of doc/integration.rst from a sign-off run's timing tables.

Usage: scripts/port_budget_use.py SIGNOFF_FOLDER

For each port group and functional mode, the worst setup slack at SS and hold slack at FF over the endpoints whose
worst path starts at an input of the group (in) or ends at an output of it (out), read from the slack rows of
timing/MODE/CORNER/sta.tsv. The share used is the inside share less the setup slack. The outside delays and inside
shares are the specification's port budgets, as constraints/ applies them.
"""
import os
import sys

# Port prefix, label, outside delay and inside share in ps for each mode
GROUPS = [
    ("dfi_", "``dfi_*``", {"FUNC_HI": (420, 756), "FUNC_LO": (840, 1512)}),
    ("l3_", "``l3_*``", {"FUNC_HI": (520, 480), "FUNC_LO": (520, 480)}),
    ("ring_", "``ring_*``", {"FUNC_HI": (4000, 6000), "FUNC_LO": (4000, 6000)}),
]


def slack_rows(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    rows = []
    if not os.path.isfile(path):
        sys.exit(f"port_budget_use: {path} is missing")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"port_budget_use: {path}:{number}: a slack row with {len(fields)} fields")
            rows.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_budget_use: {path} has no slack rows")
    return rows


def worst(rows, kind, prefix):
    """Worst slack in ps of paths starting at an input and ending at an output of the group."""
    found = []
    for side in (3, 2):
        slacks = [row[1] for row in rows if row[0] == kind and "/" not in row[side] and row[side].startswith(prefix)]
        if not slacks:
            sys.exit(f"port_budget_use: no {kind} path {'from' if side == 3 else 'to'} a port {prefix}*")
        found.append(min(slacks) * 1000.0)
    return found


def pair(first, second, places=1):
    return f"{first:+,.{places}f} / {second:+,.{places}f} ps"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    tables = {}
    for mode in ("FUNC_HI", "FUNC_LO"):
        tables[mode] = (slack_rows(folder, mode, "SS"), slack_rows(folder, mode, "FF"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 12 12 11 15 20 20")
    print()
    for heading in ("Ports", "Mode", "Outside delay", "Inside share", "Used, in / out",
                    "Setup slack at SS, in / out", "Hold slack at FF, in / out"):
        print(f"   {'*' if heading == 'Ports' else ' '} - {heading}")
    for prefix, label, budgets in GROUPS:
        figures = {}
        for mode in ("FUNC_HI", "FUNC_LO"):
            setup_rows, hold_rows = tables[mode]
            figures[mode] = (worst(setup_rows, "max", prefix), worst(hold_rows, "min", prefix))
        same = figures["FUNC_HI"] == figures["FUNC_LO"] and budgets["FUNC_HI"] == budgets["FUNC_LO"]
        for mode in (("both",) if same else ("FUNC_HI", "FUNC_LO")):
            key = "FUNC_HI" if mode == "both" else mode
            outside, share = budgets[key]
            (setup_in, setup_out), (hold_in, hold_out) = figures[key]
            delay = f"{outside / 1000:.1f} ns" if outside >= 1000 else f"{outside} ps"
            inside = f"{share / 1000:.1f} ns" if share >= 2000 else f"{share:,} ps"
            places = 0 if share >= 2000 else 1
            print(f"   * - {label}")
            print(f"     - {mode}")
            print(f"     - {delay}")
            print(f"     - {inside}")
            print(f"     - {share - setup_in:.0f} / {share - setup_out:.0f} ps")
            print(f"     - {pair(setup_in, setup_out, places)}")
            print(f"     - {pair(hold_in, hold_out)}")


if __name__ == "__main__":
    main()
