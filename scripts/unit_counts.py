#!/usr/bin/env python3
"""Cells, flops and area of each unit of mce_top, from a synthesis that keeps the hierarchy."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAT = "reports/asap7/mce_top/base/synth_stat.txt"

# Units in table order. A module that is not a unit counts towards the unit above it.
UNITS = [
    ("stream_port", "input register, two-entry skid buffer, ready"),
    ("address_mapper", "channel and bank decode, arrival order, lane input registers"),
    ("mapper_lane", "staging FIFO, bank credits and ring pointers, stamp, SRAM write"),
    ("power_arbiter", "window history and sum, rotating grant"),
    ("config_unit", "broadcast bus and pending packet"),
    ("clock_reset", "root clock mux, reset synchronizer, stretch and copies, sync pipeline"),
    ("queue_sram", "two SRAM port clock gates and their enables"),
    ("mce_top", "tie cells and buffers outside the units"),
]

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
ROW = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)$")

# Lines of a module section that carry nothing we use
IGNORED = [
    r"^\s*$",
    r"^\s*\+-+Local Count, excluding submodules\.$",
    r"^\s*\|\s+\+-Local Area, excluding submodules\.$",
    r"^\s*\|\s+\|\s*$",
    r"^\s*\d+\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits|memories|memory bits|processes)$",
    r"^\s*of which used for sequential elements: ",
]


def synthesize(work, cores):
    """The top's own synthesis target, in its own folder, with every module kept."""
    command = ["make", "--no-print-directory", "-C", ROOT, "synth-top",
               f"TOP_WORK={work}", f"TOP_CORES={cores}",
               "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0"]
    print("#", " ".join(command), file=sys.stderr)
    subprocess.run(command, check=True, stdout=sys.stderr)


def parse_stat(path, areas=True):
    """Per module: std cell rows, macro rows and submodule instances, from Yosys stat."""
    modules = {}
    module = None
    with open(path) as report:
        for line_number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            heading = re.match(r"^=== (.+) ===$", text)
            if heading:
                if heading.group(1) == "design hierarchy":
                    break
                module = dict(cells={}, macros={}, submodules={}, area=None, count=None, in_submodules=False)
                modules[heading.group(1)] = module
                continue
            if module is None or any(re.match(pattern, text) for pattern in IGNORED):
                continue
            area_line = re.match(r"^\s*Chip area for module '\\?(.+)': ([0-9.]+)$", text)
            count_line = re.match(r"^\s*(\d+)\s+\S+\s+cells$", text)
            submodules = re.match(r"^\s*\d+\s+-\s+submodules$", text)
            row = ROW.match(text)
            if area_line:
                module["area"] = float(area_line.group(2))
            elif count_line:
                module["count"] = int(count_line.group(1))
            elif submodules:
                module["in_submodules"] = True
            elif row and module["in_submodules"] and row.group(2) == "-":
                module["submodules"][row.group(3)] = int(row.group(1))
            elif row and not module["in_submodules"]:
                count, value, name = int(row.group(1)), row.group(2), row.group(3)
                if name in module["cells"] or name in module["macros"]:
                    sys.exit(f"{path}:{line_number}: {name} listed twice")
                if not STD_CELL.search(name):
                    module["macros"][name] = count
                elif re.match(r"^[0-9]+\.?[0-9]*$", value):
                    module["cells"][name] = (count, float(value))
                elif areas:
                    sys.exit(f"{path}:{line_number}: area of {name} is rounded or missing ({value})")
                else:
                    module["cells"][name] = (count, None)
            else:
                sys.exit(f"{path}:{line_number}: line not understood: {text.strip()}")
    if "mce_top" not in modules:
        sys.exit(f"{path}: no section for mce_top")
    for name, module in modules.items():
        if module["area"] is None or module["count"] is None:
            sys.exit(f"{path}: no cell count or area line for {name}")
        listed = sum(count for count, _ in module["cells"].values()) + sum(module["macros"].values())
        if listed != module["count"]:
            sys.exit(f"{path}: cell rows of {name} add up to {listed}, its count line {module['count']}")
        if areas and not module["macros"]:
            rows = sum(area for _, area in module["cells"].values())
            if abs(rows - module["area"]) > 0.01:
                sys.exit(f"{path}: cell rows of {name} give {rows:.3f} um2, its area line {module['area']:.3f}")
    return modules


def base_name(module):
    return module.split("$")[0]


def roll_up(modules):
    """Cells, flops, area and instance count of each unit, over every instance under mce_top."""
    unit_names = [name for name, _ in UNITS]
    totals = {name: dict(instances=0, cells=0, flops=0, area=0.0) for name in unit_names}

    def visit(module, unit):
        if module not in modules:
            sys.exit(f"submodule {module} has no section in the report")
        if base_name(module) in unit_names:
            unit = base_name(module)
            totals[unit]["instances"] += 1
        elif unit is None:
            sys.exit(f"{module} lies under no unit")
        for cell, (count, area) in modules[module]["cells"].items():
            totals[unit]["cells"] += count
            totals[unit]["area"] += area
            if cell.startswith(SEQUENTIAL):
                totals[unit]["flops"] += count
        for child, count in modules[module]["submodules"].items():
            for _ in range(count):
                visit(child, unit)

    visit("mce_top", None)
    for name in unit_names:
        if totals[name]["instances"] == 0:
            sys.exit(f"unit {name} not found in the report")
    return totals


def flat_counts(path):
    """Std cells and flops of a flat stat report, whose larger areas Yosys rounds."""
    modules = parse_stat(path, areas=False)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules, a flat report has one")
    cells = modules["mce_top"]["cells"]
    return (sum(count for count, _ in cells.values()),
            sum(count for name, (count, _) in cells.items() if name.startswith(SEQUENTIAL)))


def table(totals, flat=None):
    header = ["Unit", "Instances", "Cells", "Flops", "Area (um2)", "Contents"]
    rows = []
    for name, contents in UNITS:
        unit = totals[name]
        label = f"``{name}``" if name != "mce_top" else "top level"
        rows.append([label, str(unit["instances"]), f"{unit['cells']:,}", f"{unit['flops']:,}",
                     f"{unit['area']:,.1f}", contents])
    rows.append(["total", "", f"{sum(u['cells'] for u in totals.values()):,}",
                 f"{sum(u['flops'] for u in totals.values()):,}",
                 f"{sum(u['area'] for u in totals.values()):,.1f}", "partitions and SRAMs left out"])
    if flat is not None:
        rows.append(["flat synthesis", "", f"{flat[0]:,}", f"{flat[1]:,}", "", "the flow's own (``make synth-top``)"])
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        cells = [row[i].rjust(widths[i]) if 1 <= i <= 4 else row[i].ljust(widths[i]) for i in range(len(row))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit_counts"),
                        help="build folder of the hierarchical synthesis")
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--stat", help="read this stat report and run no synthesis")
    parser.add_argument("--flat-stat", help="stat report of the flat synthesis, for the total beside it")
    args = parser.parse_args()

    if args.stat:
        stat = args.stat
    else:
        synthesize(os.path.abspath(args.work), args.cores)
        stat = os.path.join(args.work, STAT)
    if not os.path.isfile(stat):
        sys.exit(f"{stat} not found")
    flat = flat_counts(args.flat_stat) if args.flat_stat else None
    print(table(roll_up(parse_stat(stat)), flat))


if __name__ == "__main__":
    main()
