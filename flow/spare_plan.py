#!/usr/bin/env python3
"""Spare group centres that cover every logic cell within a Manhattan radius.

    spare_plan.py CELLS OUTPUT --radius 140

CELLS and OUTPUT hold one "x y" line in um for each logic cell and each centre. The candidates
are the logic cells' own places on a 10 um grid, so that a group stands where logic lies.
"""
import argparse
import heapq
import sys
from collections import defaultdict

GRID = 10.0
BUCKET = 50.0


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"spare plan: unparsed line {number} of {path}: {line.rstrip()}")
            points.append((float(fields[0]), float(fields[1])))
    if not points:
        raise SystemExit(f"spare plan: no logic cells in {path}")
    return points


def plan(points, radius):
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // BUCKET), int(y // BUCKET))].append(index)
    reach = int(radius // BUCKET) + 1

    def covered(centre):
        cx, cy = centre
        column, row = int(cx // BUCKET), int(cy // BUCKET)
        found = []
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for index in buckets.get((i, j), ()):
                    x, y = points[index]
                    if abs(x - cx) + abs(y - cy) <= radius:
                        found.append(index)
        return frozenset(found)

    candidates = sorted({(round(x / GRID) * GRID, round(y / GRID) * GRID) for x, y in points})
    cover = {candidate: covered(candidate) for candidate in candidates}
    # greedy, the candidate that covers the most cells still uncovered first and the lowest on a tie
    heap = [(-len(cells), candidate) for candidate, cells in cover.items()]
    heapq.heapify(heap)
    uncovered = set(range(len(points)))
    centres = []
    while uncovered:
        count, candidate = heapq.heappop(heap)
        gain = len(cover[candidate] & uncovered)
        if gain == 0:
            continue
        if gain < -count:
            heapq.heappush(heap, (-gain, candidate))
            continue
        centres.append(candidate)
        uncovered -= cover[candidate]

    # a centre whose cells all lie within another centre's radius too is dropped, last chosen first
    count = defaultdict(int)
    for centre in centres:
        for index in cover[centre]:
            count[index] += 1
    kept = list(centres)
    for centre in reversed(centres):
        if all(count[index] > 1 for index in cover[centre]):
            kept.remove(centre)
            for index in cover[centre]:
                count[index] -= 1
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cells")
    parser.add_argument("output")
    parser.add_argument("--radius", type=float, required=True)
    args = parser.parse_args()
    centres = plan(read_points(args.cells), args.radius)
    with open(args.output, "w") as handle:
        for x, y in centres:
            handle.write(f"{x:.1f} {y:.1f}\n")
    print(f"spare plan: {len(centres)} groups cover the logic cells within {args.radius:g} um")


if __name__ == "__main__":
    sys.exit(main())
