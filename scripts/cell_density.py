#!/usr/bin/env python3
"""Bins the standard cells of a placed database by area, so that crowded
places can be read against the detailed router's markers
(scripts/route_markers.py uses the same bins).

    openroad -python -exit scripts/cell_density.py DATABASE [--bin UM] [--top N]

Prints the N bins of BIN x BIN um with the most standard-cell area, as a
share of the bin's free area (less macros and their halo-free overlap), with
the count of flops, hold cells, clock buffers and other cells in each.
Fails on a missing database or one without placed cells."""
import argparse
import collections
import os
import sys


def fail(message):
    print(f"cell_density: FAIL, {message}")
    sys.exit(1)


def kind(inst, master):
    name = inst.getName()
    cell = master.getName()
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if cell.startswith(("SDF", "DFF", "DLL", "ICG")):
        return "sequential"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clock_", "clkload")):
        return "clock"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    try:
        import odb
    except ImportError:
        fail("needs OpenROAD's Python (openroad -python -exit ...)")
    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.database)
    except Exception as error:  # odb raises its own types
        fail(f"cannot read {args.database}: {error}")
    chip = database.getChip()
    if chip is None:
        fail(f"no design in {args.database}")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    step = int(args.bin * units)
    area = collections.Counter()
    blocked = collections.Counter()
    counts = collections.defaultdict(collections.Counter)
    placed = 0
    totals = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            for bx in range(box.xMin() // step, box.xMax() // step + 1):
                for by in range(box.yMin() // step, box.yMax() // step + 1):
                    x0, y0 = max(box.xMin(), bx * step), max(box.yMin(), by * step)
                    x1, y1 = min(box.xMax(), (bx + 1) * step), min(box.yMax(), (by + 1) * step)
                    if x1 > x0 and y1 > y0:
                        blocked[(bx, by)] += (x1 - x0) * (y1 - y0)
            continue
        what = kind(inst, master)
        if what is None or not inst.isPlaced():
            continue
        placed += 1
        totals[what] += 1
        key = ((box.xMin() + box.xMax()) // 2 // step, (box.yMin() + box.yMax()) // 2 // step)
        area[key] += master.getWidth() * master.getHeight()
        counts[key][what] += 1
    if not placed:
        fail(f"no placed standard cells in {args.database}")
    print(f"cell_density: {placed} placed standard cells in {args.database} "
          f"({', '.join(f'{totals[k]} {k}' for k in ('sequential', 'hold', 'clock', 'logic'))})")
    shares = {}
    for key, used in area.items():
        free = step * step - blocked.get(key, 0)
        if free > step * step // 4:
            shares[key] = used / free
    print(f"{'bin (um)':>16} {'area':>6} {'seq':>5} {'hold':>5} {'clock':>5} {'logic':>6}")
    for key, share in sorted(shares.items(), key=lambda item: -item[1])[:args.top]:
        x, y = key
        label = f"{x * args.bin:.0f},{y * args.bin:.0f}"
        c = counts[key]
        print(f"{label:>16} {share:6.1%} {c['sequential']:5d} {c['hold']:5d} {c['clock']:5d} {c['logic']:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
