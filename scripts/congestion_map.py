#!/usr/bin/env python3
# Congestion map in bins

import argparse
import re
import sys


def read_markers(path):
    # Read the boxes of a router report, global (crowded tiles) or detailed (violations)
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as report:
        text = report.read()
    entries = text.split("violation type: ")[1:]
    for entry in entries:
        match = pattern.search(entry)
        if not match:
            sys.exit(f"congestion_map: no bbox in an entry of {path}: {entry[:80]!r}")
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        overflow = re.search(r"overflow:(\d+)", entry)
        weight = int(overflow.group(1)) if overflow else 1
        boxes.append(((x0 + x1) / 2, (y0 + y1) / 2, weight))
    if not text.strip() == "" and not entries:
        sys.exit(f"congestion_map: {path} holds text but no entry")
    return boxes


def bin_boxes(boxes, size, width, height):
    # Count the weight in each bin, rows from north to south
    columns = int(width // size) + 1
    rows = int(height // size) + 1
    grid = [[0] * columns for _ in range(rows)]
    for x, y, weight in boxes:
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit(f"congestion_map: marker at {x:.2f} {y:.2f} lies outside the die")
        grid[int(y // size)][int(x // size)] += weight
    return grid


def clear_bins(grid, options):
    for x0, y0, x1, y1 in options.leave_out:
        for row in range(len(grid)):
            for column in range(len(grid[0])):
                if x0 <= column * options.bin < x1 and y0 <= row * options.bin < y1:
                    grid[row][column] = 0


def print_grid(title, grid, size):
    print(title)
    print("   y\\x " + "".join(f"{column * size:>6}" for column in range(len(grid[0]))))
    for row in reversed(range(len(grid))):
        print(f"{row * size:>6} " + "".join(f"{value:>6}" for value in grid[row]))


def main():
    parser = argparse.ArgumentParser(description="Bin router markers and compare two maps")
    parser.add_argument("report", help="global router congestion report or detailed router violation report")
    parser.add_argument("reference", nargs="?", help="second report, compared bin by bin")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--die", type=float, nargs=2, default=(209.034, 124.740), help="die width and height in um")
    parser.add_argument("--leave-out", type=float, nargs=4, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                        help="leave out the bins whose lower left corner lies in this box, in um")
    parser.add_argument("--share", type=float, default=0.01,
                        help="a bin is crowded when it holds at least this share of its map's total")
    options = parser.parse_args()

    # Bin the first map, clearing the bins left out
    width, height = options.die
    first = bin_boxes(read_markers(options.report), options.bin, width, height)
    clear_bins(first, options)
    print_grid(f"{options.report}, bins of {options.bin:g} um", first, int(options.bin))
    if not options.reference:
        return

    # Bin the second map and compare the crowded bins
    second = bin_boxes(read_markers(options.reference), options.bin, width, height)
    clear_bins(second, options)
    print_grid(f"{options.reference}, bins of {options.bin:g} um", second, int(options.bin))
    total_first = sum(map(sum, first))
    total_second = sum(map(sum, second))
    if total_second == 0:
        sys.exit("congestion_map: the reference map is empty, so nothing can be compared")
    crowded_first = {(r, c) for r, row in enumerate(first) for c, v in enumerate(row) if total_first and v >= options.share * total_first}
    crowded_second = {(r, c) for r, row in enumerate(second) for c, v in enumerate(row) if v >= options.share * total_second}
    both = crowded_first & crowded_second
    covered = sum(second[r][c] for r, c in crowded_first)
    print(f"crowded bins: {len(crowded_first)} in the first map, {len(crowded_second)} in the reference, {len(both)} in both")
    print(f"share of the reference's markers in the first map's crowded bins: {covered / total_second:.1%}")
    if crowded_first:
        print(f"share of the first map's crowded bins that are crowded in the reference: {len(both) / len(crowded_first):.1%}")


main()
