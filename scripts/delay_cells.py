#!/usr/bin/env python3
# Delay cell table for the timing ECO

import gzip
import os
import re
import sys

LIBRARY = "{home}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"
CELLS = [f"HB{size}xp67_ASAP7_75t_{suffix}" for suffix in ("R", "SL") for size in (1, 2, 3, 4)]


def tables(path, cell):
    """Return the cell_rise and cell_fall tables of a cell as (slews, loads, rows)."""
    text = gzip.open(path, "rt").read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"delay_cells: no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else None]
    found = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);', body)
        if not match:
            sys.exit(f"delay_cells: no {kind} table for {cell} in {path}")
        slews = [float(x) for x in match.group(1).split(",")]
        loads = [float(x) for x in match.group(2).split(",")]
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        found.append((slews, loads, rows))
    return found


def interpolate(slews, loads, rows, slew, load):
    """Interpolate a table bilinearly, or extrapolate from its last interval."""
    def interval(axis, value):
        for k in range(len(axis) - 2):
            if value <= axis[k + 1]:
                return k
        return len(axis) - 2
    i, j = interval(slews, slew), interval(loads, load)
    fx = (slew - slews[i]) / (slews[i + 1] - slews[i])
    fy = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - fx) * (1 - fy) + rows[i + 1][j] * fx * (1 - fy)
            + rows[i][j + 1] * (1 - fx) * fy + rows[i + 1][j + 1] * fx * fy)


def main():
    # Take the input slew in ps and the load in fF
    if len(sys.argv) != 3:
        sys.exit("usage: delay_cells.py SLEW_PS LOAD_FF")
    slew, load = float(sys.argv[1]), float(sys.argv[2])
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("delay_cells: FLOW_HOME is not set")
    # Take the smaller of rise and fall at FF, which a hold check gains, and the larger at SS, which setup loses
    delays = {}
    for cell in CELLS:
        vt = "RVT" if cell.endswith("_R") else "SLVT"
        fast = min(interpolate(*t, slew, load) for t in tables(LIBRARY.format(home=home, vt=vt, corner="FF"), cell))
        slow = max(interpolate(*t, slew, load) for t in tables(LIBRARY.format(home=home, vt=vt, corner="SS"), cell))
        delays[cell] = (fast, slow)
    # Print a Tcl dict ordered by slow-corner delay
    print(" ".join(f"{cell} {{{fast:.0f} {slow:.0f}}}" for cell, (fast, slow) in sorted(delays.items(), key=lambda x: x[1][1])))


if __name__ == "__main__":
    main()
