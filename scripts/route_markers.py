#!/usr/bin/env python3
"""Bins the detailed router's markers (detailed_route -output_drc report) by
area, so that the places where the router leaves its violations can be read
against the floorplan.

    route_markers.py REPORT [--bin UM] [--top N]

Prints the marker count by kind and by layer, then the N busiest bins of
BIN x BIN um with their counts. Fails on a missing or empty report and on a
line it cannot read."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"route_markers: FAIL, {error}")
        return 1
    kind = None
    kinds = collections.Counter()
    layers = collections.Counter()
    bins = collections.Counter()
    markers = 0
    box = re.compile(r"\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    for number, line in enumerate(lines, 1):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if line.strip().startswith(("srcs:", "comment:")) or not line.strip():
            continue
        match = box.match(line)
        if not match or kind is None:
            print(f"route_markers: FAIL, cannot read line {number}: {line.strip()}")
            return 1
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        layer = match.group(5)
        markers += 1
        kinds[kind] += 1
        layers[layer] += 1
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        bins[(int(centre[0] // args.bin), int(centre[1] // args.bin))] += 1
    if markers == 0:
        print(f"route_markers: FAIL, no marker read from {args.report}")
        return 1
    print(f"{markers} markers")
    print("by kind: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    print(f"busiest {args.bin:g} um bins (x, y of the lower left corner in um):")
    for (bx, by), count in bins.most_common(args.top):
        print(f"  {bx * args.bin:7.1f} {by * args.bin:7.1f}  {count}")
    occupied = len(bins)
    share = sum(count for _, count in bins.most_common(max(1, occupied // 10))) / markers
    print(f"{occupied} bins hold markers; the busiest tenth of them hold {100 * share:.0f}% of the markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
