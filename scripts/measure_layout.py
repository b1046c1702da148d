#!/usr/bin/env python3
"""Partition utilization, SLVT share and channel widths of placed or routed databases (openroad -python)."""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MAX_CHANNEL_UM, PARTITION_MASTER, TARGET_UTILIZATION, UTILIZATION_TOLERANCE

MAX_SLVT_PCT = 25.0
SLVT_TAG = "_SL"
PARTITIONS_PER_ROW = 4
PARTITION_ROWS = 2

failures = 0


def result(ok, item, figure):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {figure}")


def load(path, design):
    if not os.path.isfile(path):
        result(False, f"{design} database", f"{path} not found")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != design:
        result(False, f"{design} database", f"{path} holds no {design}")
        return None
    return block


def census(block):
    """Cell counts and areas by kind, in database units."""
    counts = dict(cells=0, slvt=0, taps=0, fill=0, macros=0)
    areas = dict(cells=0, macros=0)
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        kind = master.getType()
        if master.isBlock():
            counts["macros"] += 1
            areas["macros"] += area
        elif kind == "CORE_SPACER":
            # Fill and decap cells come last in the flow and are not part of the floorplan's figure.
            counts["fill"] += 1
        elif kind == "CORE_WELLTAP":
            counts["taps"] += 1
            areas["cells"] += area
        else:
            counts["cells"] += 1
            areas["cells"] += area
            if master.getName().endswith(SLVT_TAG):
                counts["slvt"] += 1
    return counts, areas


def utilization(block, areas):
    """Standard cells and taps over the core less the macros, as the floorplan defines it."""
    core = block.getCoreArea()
    free = core.dx() * core.dy() - areas["macros"]
    return 100.0 * areas["cells"] / free


def report_slvt(level, counts, limit):
    if counts["cells"] == 0:
        result(False, f"{level} SLVT share", "no cells")
        return
    share = 100.0 * counts["slvt"] / counts["cells"]
    result(share <= limit, f"{level} SLVT share",
           f"{counts['slvt']} of {counts['cells']} cells ({share:.1f}%), at most {limit:.0f}%. "
           f"Not counted: {counts['taps']} taps, {counts['fill']} fill and decap, {counts['macros']} macros")


def partition_rows(block):
    """Partitions grouped by rows that share height, each row ordered west to east."""
    boxes = sorted(((inst.getName(), inst.getBBox()) for inst in block.getInsts()
                    if inst.getMaster().getName() == PARTITION_MASTER),
                   key=lambda item: (item[1].yMin(), item[1].xMin()))
    rows = []
    for name, box in boxes:
        for row in rows:
            if box.yMin() < row[0][1].yMax() and box.yMax() > row[0][1].yMin():
                row.append((name, box))
                break
        else:
            rows.append([(name, box)])
    return [sorted(row, key=lambda item: item[1].xMin()) for row in rows]


def report_channels(block, limit):
    rows = partition_rows(block)
    shape = [len(row) for row in rows]
    result(shape == [PARTITIONS_PER_ROW] * PARTITION_ROWS, "partition rows",
           f"rows of {' and '.join(map(str, shape)) or 'no'} partitions, "
           f"{PARTITION_ROWS} rows of {PARTITIONS_PER_ROW} expected")
    scale = block.getDbUnitsPerMicron()
    widths = []
    for row in rows:
        for (west, west_box), (east, east_box) in zip(row, row[1:]):
            width = (east_box.xMin() - west_box.xMax()) / scale
            widths.append(width)
            print(f"  channel {west} to {east}: {width:.3f} um")
    if not widths:
        result(False, "partition channels", "no two partitions side by side")
        return
    # A negative width is an overlap.
    result(min(widths) >= 0 and max(widths) <= limit, "partition channels",
           f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um, at most {limit:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-odb", help="the partition's database")
    parser.add_argument("--top-odb", help="the top's database")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION, help="partition target, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--max-slvt", type=float, default=MAX_SLVT_PCT, help="percent of cells")
    parser.add_argument("--max-channel", type=float, default=MAX_CHANNEL_UM, help="um")
    args = parser.parse_args()
    if not args.channel_odb and not args.top_odb:
        parser.error("give --channel-odb, --top-odb or both")

    channel_counts = top_counts = None
    instances = 0
    if args.channel_odb:
        block = load(args.channel_odb, "mce_channel")
        if block:
            channel_counts, areas = census(block)
            figure = utilization(block, areas)
            result(abs(figure - args.utilization) <= args.utilization_tolerance, "partition utilization",
                   f"{figure:.1f}% (cells and taps over the core), target {args.utilization:.0f} "
                   f"+/- {args.utilization_tolerance:.0f}")
            report_slvt("partition", channel_counts, args.max_slvt)

    if args.top_odb:
        block = load(args.top_odb, "mce_top")
        if block:
            top_counts, areas = census(block)
            print(f"  top utilization: {utilization(block, areas):.1f}% of the core outside macros, "
                  f"no target at the top")
            report_slvt("top", top_counts, args.max_slvt)
            report_channels(block, args.max_channel)
            instances = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER)

    if channel_counts and top_counts:
        cells = top_counts["cells"] + instances * channel_counts["cells"]
        slvt = top_counts["slvt"] + instances * channel_counts["slvt"]
        share = 100.0 * slvt / cells
        result(share <= args.max_slvt, "block SLVT share",
               f"{slvt} of {cells} cells ({share:.1f}%) with {instances} partitions, at most {args.max_slvt:.0f}%")

    print(f"MEASURE {'FAIL' if failures else 'PASS'}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
