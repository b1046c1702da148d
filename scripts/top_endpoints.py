#!/usr/bin/env python3
"""Holds the top's unconstrained endpoints in a sign-off report to the ports that the 'tool:' rows waive."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The partition views carry no clocked arc to the command ports in either mode, nor in shift
# mode from clk_core to the forwarded clocks.
COMMAND_PORTS = ("col_cmd", "col_tag", "row_cmd")
FORWARDED_CLOCKS = ("col_clk", "row_clk")
WAIVED = {"func": COMMAND_PORTS, "shift": COMMAND_PORTS + FORWARDED_CLOCKS}
DECLARATION = re.compile(r"(input|output|inout)?\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class Unreadable(Exception):
    pass


def rtl_outputs(path):
    """Every output bit of mce_top, from its ANSI port list."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+mce_top\b[^(]*\((.*?)\);", text, flags=re.S)
    if not header:
        raise Unreadable(f"{path}: no port list of module mce_top")
    bits = {}
    direction, msb, lsb = None, None, None
    for entry in header.group(1).split(","):
        entry = " ".join(entry.split())
        match = DECLARATION.fullmatch(entry)
        if not match:
            raise Unreadable(f"{path}: unparsed port declaration '{entry}'")
        if match.group(1):
            direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        elif direction is None:
            raise Unreadable(f"{path}: port '{entry}' has no direction")
        if direction != "output":
            continue
        name = match.group(4)
        if msb is None:
            bits[name] = [name]
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return bits


def expected_ports(outputs, mode):
    names = set()
    for port, bits in outputs.items():
        family = re.fullmatch(r"(\w+)_\d+", port)
        if family and family.group(1) in WAIVED[mode]:
            names.update(bits)
    return names


def report_item(report, mode):
    """The count and the names that the report's item endpoints/MODE gives, and its pending reason."""
    try:
        items = report["checks"]["constrained"]["items"]
    except (KeyError, TypeError):
        raise Unreadable("report.json has no items of the check 'constrained'")
    item = next((item for item in items if item.get("name") == f"endpoints/{mode}"), None)
    if item is None:
        raise Unreadable(f"report.json has no item constrained endpoints/{mode}")
    match = re.fullmatch(r"(\d+) endpoints are unconstrained(?:: (.*?))?(?: and \d+ more)?", item.get("text", ""))
    if not match:
        raise Unreadable(f"unparsed text of endpoints/{mode}: {item.get('text')!r}")
    shown = set(match.group(2).split(", ")) if match.group(2) else set()
    return int(match.group(1)), shown, item.get("pending", "")


def session_rows(folder, mode, name):
    """Rows of the timer's session files for the mode, one list per file."""
    files = sorted((folder / "timing" / mode).glob(f"*/{name}.tsv"))
    if not files:
        raise Unreadable(f"no {name}.tsv under {folder / 'timing' / mode}")
    tables = []
    for path in files:
        rows = [line.split("\t") for line in path.read_text().splitlines()]
        if ["end"] not in rows:
            raise Unreadable(f"{path} is cut off")
        tables.append((path, rows))
    return tables


def unconstrained(folder, mode, modes):
    """Endpoints of the mode that the timer lists as unconstrained, less those that sign-off
    counts as timed elsewhere or as clock sources."""
    listed, timed, sources = set(), set(), set()
    for other in modes:
        for path, rows in session_rows(folder, other, "audit"):
            for row in rows:
                if row[0] == "timed" and len(row) == 2:
                    timed.add(row[1])
                elif row[0] == "unconstrained" and other == mode:
                    if len(row) != 3:
                        raise Unreadable(f"{path}: unparsed row {row}")
                    if row[1] == "endpoints":
                        listed.add(row[2])
    for path, rows in session_rows(folder, mode, "sta"):
        for row in rows:
            if row[0] == "clock":
                if len(row) < 4:
                    raise Unreadable(f"{path}: unparsed row {row}")
                sources.update(row[4:])
    return listed - timed - sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="output folder of 'signoff run signoff/mce_top.toml'")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/top/mce_top.sv")
    args = parser.parse_args()

    failed = 0
    try:
        outputs = rtl_outputs(args.rtl)
        report = json.loads((args.report / "report.json").read_text())
        modes = list(WAIVED)
        for mode in modes:
            expected = expected_ports(outputs, mode)
            count, shown, pending = report_item(report, mode)
            found = unconstrained(args.report, mode, modes)
            if len(found) != count or not shown <= found:
                raise Unreadable(f"{mode}: the report counts {count} unconstrained endpoints, its session files give {len(found)}")
            if found and not pending.startswith("tool:"):
                print(f"{mode}: endpoints/{mode} is not open under a 'tool:' row of signoff/pending")
                failed += 1
            extra = sorted(found - expected)
            missing = sorted(expected - found)
            families = ", ".join(WAIVED[mode])
            if extra or missing:
                failed += 1
                print(f"{mode}: {count} unconstrained endpoints, {len(expected)} expected ({families} of the RTL)")
                for name in extra:
                    print(f"  not waived: {name}")
                for name in missing:
                    print(f"  waived but not unconstrained: {name}")
            else:
                print(f"{mode}: {count} unconstrained endpoints, exactly the {families} ports of the RTL")
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"TOP ENDPOINTS FAIL: {error}")
        sys.exit(1)

    print(f"TOP ENDPOINTS {'FAIL' if failed else 'PASS'}: {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
