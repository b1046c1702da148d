#!/usr/bin/env python3
"""Floorplan numbers for the Brocket-MCE partitions and top."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ASAP7 grid (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_LAYER = "M5"
PIN_SIZE = (0.024, 0.12)
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_DISTANCE = 25.0

# SDFHxN is five sites wider than the DFFHQNxN it replaces.
SCAN_SWAP_GROWTH = 5 * SITE_WIDTH * ROW_HEIGHT

# Channel partition
CHANNEL_PLANNED_CELLS = 25000
CHANNEL_UTILIZATION = 0.62
CHANNEL_ASPECT = 3.0
CHANNEL_MARGIN = 1.08
# The synthesis buffers are removed before global placement, and port buffers
# and repair_design add to the rest of the scan netlist: 3,318 um2 of placed
# cells against 3,233 um2 in run r12. The clock tree, hold repair and the
# repairs at global routing then added 6% in run r12, 1.5 points of it the
# hold buffers that the flow strung on the command registers' D paths and
# no longer does (891 hold buffers at the tree, 200 in the trial of commit
# 9790ac9). The outline is sized so that the routed partition, not the
# placed one, fills 62%.
CHANNEL_PLACEMENT_GROWTH = 0.026
CHANNEL_LAYOUT_GROWTH = 0.045
# Die widths step by 0.432 um, a whole number of sites and of M5 tracks.
CHANNEL_WIDTH_STEP = 0.432

PIN_PITCH = 0.288
GROUP_GAP = 0.96

# Queue SRAM (fakeregfile_128x64, 8.36 x 33.6 um): all pins on the left edge
# in R0, on M4. It sits centred under its partition's inner edge, turned R90
# in the upper row and mirrored about x in the lower row, so its pin edge
# faces the spine band and rdata_out[0] lies towards the partition's east side.
SRAM_HEIGHT = 33.6
SRAM_RDATA0_Y = 0.06
SRAM_RDATA_PITCH = 0.144

# Inner edge (bottom in R0), west to east, by interface
INNER_GROUPS = [
    ("configuration", ["cfg_valid", "cfg_addr", "cfg_data"]),
    ("activate", ["act_req", "act_grant"]),
    ("sync", ["sync_pulse"]),
    ("clock, reset and test", ["rst_n", "clk_core", "test_mode", "scan_enable",
                               "scan_in", "scan_out", "channel_id"]),
    ("queue", ["q_push_valid", "q_push_bank", "q_pop_valid", "q_pop_bank", "seq_hold",
               "q_rd_en", "q_rd_addr"]),
]
RDATA_PORT = "q_rd_data"

# Outer edge (top in R0), west to east
OUTER_GROUPS = [
    ("row command", ["row_clk", "row_cmd"]),
    ("column command", ["col_clk", "col_cmd", "col_tag"]),
]


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def read_synth_stat(path):
    """Cell count, cell area and flops by master from Yosys's stat report."""
    text = Path(path).read_text()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    area = re.search(r"^\s*Chip area for module '\\?\w+': ([\d.]+)", text, re.M)
    if not cells or not area:
        sys.exit(f"floorplan.py: no cell count or chip area in {path}")
    masters = {}
    for count, area_text, name in re.findall(r"^\s*(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+)\s*$", text, re.M):
        masters[name] = (int(count), float(area_text))
    return int(cells.group(1)), float(area.group(1)), masters


def read_ports(netlist, module):
    """Port name, direction and width, in declaration order."""
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module}\(.*?^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"floorplan.py: module {module} not found in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body.group(0), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def bit_names(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def size_channel(cell_area, buffer_area, flops):
    """Die and core outline of the partition at the target utilization."""
    scan_area = flops * SCAN_SWAP_GROWTH
    placed_area = (cell_area - buffer_area + scan_area) * (1 + CHANNEL_PLACEMENT_GROWTH)
    routed_area = placed_area * (1 + CHANNEL_LAYOUT_GROWTH)
    best = None
    width = CHANNEL_WIDTH_STEP * math.floor(
        math.sqrt(routed_area / CHANNEL_UTILIZATION / CHANNEL_ASPECT) / CHANNEL_WIDTH_STEP)
    for _ in range(12):
        height = snap(CHANNEL_ASPECT * width, ROW_HEIGHT)
        core_width = width - 2 * CHANNEL_MARGIN
        core_height = height - 2 * CHANNEL_MARGIN
        rows = round(core_height / ROW_HEIGHT)
        taps = rows * (2 + math.ceil(core_width / (2 * TAP_DISTANCE)))
        utilization = (routed_area + taps * TAP_AREA) / (core_width * core_height)
        if best is None or abs(utilization - CHANNEL_UTILIZATION) < abs(best["utilization"] - CHANNEL_UTILIZATION):
            best = dict(width=round(width, 4), height=height, core_width=round(core_width, 4),
                        core_height=round(core_height, 4), rows=rows, taps=taps,
                        utilization=round(utilization, 4))
        width += CHANNEL_WIDTH_STEP
    best.update(cell_area=round(cell_area, 2), buffer_area=round(buffer_area, 2), flops=flops,
                scan_area=round(scan_area, 2), placed_area=round(placed_area, 2),
                routed_area=round(routed_area, 2))
    return best


def lay_out(groups, ports, left, right, pitch):
    """X of each pin, groups in order with the spare width shared between them."""
    widths = {name: width for name, _, width in ports}
    names = [[bit for port in members for bit in bit_names(port, widths[port])] for _, members in groups]
    needed = sum((len(bits) - 1) * pitch for bits in names)
    spare = (right - left) - needed
    if spare < GROUP_GAP * (len(groups) - 1):
        sys.exit(f"floorplan.py: {sum(map(len, names))} pins do not fit in {right - left:.2f} um")
    gap = spare / (len(groups) + 1)
    positions = {}
    x = left + gap
    for bits in names:
        for bit in bits:
            positions[bit] = snap(x, M5_PITCH, M5_OFFSET)
            x += pitch
        x += gap - pitch
    return positions


def channel_pins(ports, outline):
    width, height = outline["width"], outline["height"]
    known = {port for _, members in INNER_GROUPS + OUTER_GROUPS for port in members} | {RDATA_PORT}
    unplaced = [name for name, _, _ in ports if name not in known]
    if unplaced:
        sys.exit(f"floorplan.py: no edge for ports {' '.join(unplaced)}")

    # Queue read data under the SRAM's rdata_out pins
    sram_x = snap((width - SRAM_HEIGHT) / 2, M5_PITCH)
    rdata_width = dict((name, w) for name, _, w in ports)[RDATA_PORT]
    inner = {}
    for i in range(rdata_width):
        x = sram_x + SRAM_HEIGHT - (SRAM_RDATA0_Y + i * SRAM_RDATA_PITCH)
        inner[f"{RDATA_PORT}[{i}]"] = snap(x, M5_PITCH, M5_OFFSET)
    rdata_west = min(inner.values())

    inner.update(lay_out(INNER_GROUPS, ports, CHANNEL_MARGIN, rdata_west - GROUP_GAP, PIN_PITCH))
    outer = lay_out(OUTER_GROUPS, ports, CHANNEL_MARGIN, width - CHANNEL_MARGIN, 2 * PIN_PITCH)

    # Pin centres, half a pin length inside the die
    pins = {}
    for name, x in inner.items():
        pins[name] = dict(edge="inner", layer=PIN_LAYER, x=x, y=PIN_SIZE[1] / 2)
    for name, x in outer.items():
        pins[name] = dict(edge="outer", layer=PIN_LAYER, x=x, y=round(height - PIN_SIZE[1] / 2, 4))
    return pins, sram_x


def write_channel(outline, pins, sram_x, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    margin = CHANNEL_MARGIN
    core = (margin, margin, round(outline["width"] - margin, 4), round(outline["height"] - margin, 4))

    (out_dir / "mce_channel.mk").write_text(
        "# Generated by flow/floorplan.py\n"
        f"export DIE_AREA  = 0 0 {outline['width']} {outline['height']}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n"
        f"export FLOORPLAN_NUMBERS = {(out_dir / 'mce_channel.tcl').resolve()}\n")

    lines = ["# Generated by flow/floorplan.py",
             f"set pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}",
             f"set tap_distance {TAP_DISTANCE}",
             "set pin_positions [dict create]"]
    for name, pin in sorted(pins.items()):
        lines.append(f"dict set pin_positions {{{name}}} {{{pin['layer']} {pin['x']} {pin['y']}}}")
    (out_dir / "mce_channel.tcl").write_text("\n".join(lines) + "\n")

    summary = dict(outline=outline, core=core, sram_offset_x=sram_x, pins=pins,
                   target_utilization=CHANNEL_UTILIZATION, aspect=CHANNEL_ASPECT)
    (out_dir / "mce_channel.json").write_text(json.dumps(summary, indent=1) + "\n")


def report_synth(cells, area, masters, outline):
    flops = sum(count for name, (count, _) in masters.items() if name.startswith(("DFF", "SDF")))
    slvt = sum(count for name, (count, _) in masters.items() if name.endswith("_SL"))
    print(f"cells {cells} against {CHANNEL_PLANNED_CELLS} planned ({cells / CHANNEL_PLANNED_CELLS:.0%})")
    print(f"cell area {area:.1f} um2, flops {flops}, SLVT {slvt} ({slvt / cells:.1%})")
    print(f"synthesis buffers {outline['buffer_area']:.1f} um2 (removed before placement), "
          f"scan swap adds {outline['scan_area']:.1f} um2, placement growth taken as "
          f"{CHANNEL_PLACEMENT_GROWTH:.1%}, expected placed area {outline['placed_area']:.1f} um2, "
          f"routed {outline['routed_area']:.1f} um2")
    print(f"outline {outline['width']} x {outline['height']} um, core {outline['core_width']} x "
          f"{outline['core_height']} um, {outline['rows']} rows, expected routed utilization "
          f"{outline['utilization']:.1%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["channel"])
    parser.add_argument("--stat", required=True, help="Yosys stat report of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--out", type=Path, help="folder for the generated numbers")
    parser.add_argument("--report-only", action="store_true")
    args = parser.parse_args()

    cells, area, masters = read_synth_stat(args.stat)
    flops = sum(count for name, (count, _) in masters.items() if name.startswith("DFFHQN"))
    buffer_area = sum(area for name, (_, area) in masters.items() if name.startswith("BUF"))
    outline = size_channel(area, buffer_area, flops)
    report_synth(cells, area, masters, outline)
    if args.report_only:
        return
    if args.out is None:
        sys.exit("floorplan.py: --out is needed")
    pins, sram_x = channel_pins(read_ports(args.netlist, "mce_channel"), outline)
    write_channel(outline, pins, sram_x, args.out)


if __name__ == "__main__":
    main()
