#!/usr/bin/env python3
"""Power of each unit by class of cell, from the instance table of a sign-off power run."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_share import GATE, SEQUENTIAL, STD_CELL, simple_table, unit_of

NAME_COLUMNS = ("instance", "inst", "name")
CELL_COLUMNS = ("cell", "master", "ref_name", "lib_cell")
PARTS = ("internal", "switching", "leakage")
SCALE_TO_MW = {"w": 1e3, "mw": 1.0, "uw": 1e-3}
CLASSES = ("flops", "gates", "clock", "other", "macros")
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
CLOCK_TREE_NAME = re.compile(r"^clk")
CLOCK_BUFFER_NET = re.compile(r"^clkbuf_(?:leaf_)?(?:\d+_)*(?:_f_)?(.+)$")


class PowerError(Exception):
    pass


def power_column(header, part):
    """Index and scale to mW of a column such as total_w or leakage_mw."""
    for index, column in enumerate(header):
        match = re.match(rf"^{part}(?:_power)?_(w|mw|uw)$", column.strip().lower())
        if match:
            return index, SCALE_TO_MW[match.group(1)]
    return None


def read_header(path, header):
    columns = [column.strip().lower() for column in header]
    name = next((columns.index(column) for column in NAME_COLUMNS if column in columns), None)
    cell = next((columns.index(column) for column in CELL_COLUMNS if column in columns), None)
    total = power_column(header, "total")
    parts = [power_column(header, part) for part in PARTS]
    missing = []
    if name is None:
        missing.append(f"instance name ({' or '.join(NAME_COLUMNS)})")
    if cell is None:
        missing.append(f"cell ({' or '.join(CELL_COLUMNS)})")
    if total is None and None in parts:
        missing.append("total_w, or internal_w, switching_w and leakage_w (or in mw or uw)")
    if missing:
        raise PowerError(f"{path}: no column for {'; '.join(missing)}\n"
                         f"header seen: {' | '.join(header)}")
    return name, cell, total, parts


def read_instances(path):
    with open(path, newline="") as table:
        lines = table.read().splitlines()
    if not lines:
        raise PowerError(f"{path}: empty file")
    header = lines[0].split("\t")
    name, cell, total, parts = read_header(path, header)

    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
        try:
            if total is not None:
                milliwatts = float(fields[total[0]]) * total[1]
            else:
                milliwatts = sum(float(fields[index]) * scale for index, scale in parts)
            split = [float(fields[index]) * scale for index, scale in parts] if None not in parts else None
        except ValueError:
            raise PowerError(f"{path}:{line_number}: a power field is not a number: {line.strip()}") from None
        if fields[name] in instances:
            raise PowerError(f"{path}:{line_number}: instance {fields[name]} listed twice")
        instances[fields[name]] = (fields[cell], milliwatts, split)
    if not instances:
        raise PowerError(f"{path}: header only, no instances")
    return instances


def read_clock_cells(path):
    """Instances whose outputs carry a clock, as the power run's clock query listed them."""
    with open(path) as log:
        names = set(re.findall(r"^GROUP clock (\S+)$", log.read(), re.M))
    if not names:
        raise PowerError(f"{path}: no 'GROUP clock' lines")
    return names


def classify(name, cell, clock_cells):
    if not STD_CELL.match(cell):
        return "macros"
    if cell.startswith(GATE):
        return "gates"
    if cell.startswith(SEQUENTIAL):
        return "flops"
    if CLOCK_TREE_NAME.match(name) or name in clock_cells:
        return "clock"
    return "other"


def unit_of_instance(name):
    """The unit of an instance; a clock buffer goes to the unit of the net that it drives."""
    buffered = CLOCK_BUFFER_NET.match(name)
    return unit_of(buffered.group(1) if buffered else name)


def tally(instances, clock_cells):
    units = defaultdict(lambda: {kind: [0.0, 0] for kind in CLASSES})
    for name, (cell, milliwatts, _) in instances.items():
        entry = units[unit_of_instance(name)][classify(name, cell, clock_cells)]
        entry[0] += milliwatts
        entry[1] += 1
    return units


HEADER = ["Unit", "Flops (mW)", "Flops", "uW per flop", "Gates (mW)", "Gates", "Clock tree (mW)", "Clock cells",
          "Other (mW)", "Macros (mW)", "Total (mW)"]


def row_of(label, unit):
    flops_mw, flops = unit["flops"]
    total = sum(unit[kind][0] for kind in CLASSES)
    return [label, f"{flops_mw:.4f}", flops, f"{1e3 * flops_mw / flops:.3f}" if flops else "-",
            f"{unit['gates'][0]:.4f}", unit["gates"][1], f"{unit['clock'][0]:.4f}", unit["clock"][1],
            f"{unit['other'][0]:.4f}", f"{unit['macros'][0]:.4f}", f"{total:.4f}"]


def rows_of(units):
    order = sorted((name for name in units if name != "(top)"), key=str.lower)
    if "(top)" in units:
        order.append("(top)")
    rows = [row_of(name, units[name]) for name in order]
    total = {kind: [sum(unit[kind][0] for unit in units.values()), sum(unit[kind][1] for unit in units.values())]
             for kind in CLASSES}
    rows.append(row_of("total", total))
    return rows


def report_rows(path, instances):
    """The report's class figures, beside the same sums over the instance table where one exists."""
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    missing = [figure for figure in REPORT_FIGURES if figure not in figures]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}; did the power check pass?")
    # The run adds power.macro_mw, or a hardened block's own power, to each macro in its figures only.
    sums = {"power_mw": sum(milliwatts for _, milliwatts, _ in instances.values()),
            "macro_power_mw": sum(milliwatts for cell, milliwatts, _ in instances.values() if not STD_CELL.match(cell))}
    splits = [split for _, _, split in instances.values()]
    if all(split is not None for split in splits):
        for index, part in enumerate(PARTS):
            sums[f"{part}_power_mw"] = sum(split[index] for split in splits)
    return [[figure, f"{figures[figure]:.4f}", f"{sums[figure]:.4f}" if figure in sums else "-"]
            for figure in REPORT_FIGURES]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for its class figures")
    parser.add_argument("--clock-log", help="clocks.log of the same run; by default the one beside the table, if any")
    parser.add_argument("--csv", help="also write the unit table to this file")
    args = parser.parse_args()

    clock_log = args.clock_log
    if clock_log is None and os.path.isfile(os.path.join(os.path.dirname(args.instances), "clocks.log")):
        clock_log = os.path.join(os.path.dirname(args.instances), "clocks.log")
    try:
        instances = read_instances(args.instances)
        clock_cells = read_clock_cells(clock_log) if clock_log else set()
        rows = rows_of(tally(instances, clock_cells))
        figures = report_rows(args.report, instances) if args.report else None
    except (PowerError, OSError, ValueError) as error:
        sys.exit(f"unit_power: {error}")

    print(f"{args.instances}, {len(instances)} instances")
    print("clock tree: instances named clk*" + (f", and the clock drivers listed in {clock_log}" if clock_log else ""))
    print()
    print(simple_table(HEADER, rows))
    if figures:
        print()
        print(simple_table(["Figure", "report.json", "instances.tsv"], figures))

    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(HEADER)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
