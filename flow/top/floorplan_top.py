#!/usr/bin/env python3
"""Floorplan numbers of mce_top, from the partition abstract, the SRAM LEF and the synthesized area."""

import argparse
import math
import re

# ASAP7 grid (um)
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
SRAM_PIN = 0.024
# Macro origins sit on a common multiple of the M5 and M7 pitches, so partition pins stay on track.
MACRO_GRID = 0.192

# The M6 and M7 core ring lies between die and core.
RING_MARGIN = 1.62
# Rows between the die edge and each partition's outer edge, for the command port buffers
STRIP_ROWS = 4

# Row keep-outs around macros. Nothing of the top has to pass between two partitions, so
# a channel is just the two keep-outs and holds no rows.
HALO_X = 1.08
HALO_Y = 0.54
CHANNEL = 2 * HALO_X

# Scan swap, tie and port buffers, the tree, repair and taps grow the synthesized area by
# 19% (2,993.6 to 3,574.8 um2, run r11). The band is sized for 65% of its rows: at 60% the
# rows of run r11 were 55% used and global routing used 19% of the tracks, with no overflow.
# The core outside the macros read 36% used there, because it counts the keep-outs around
# the macros and the channels, which hold no rows.
GROWTH = 1.19
DENSITY = 0.65
MIN_BAND = 8.1

WEST_PORTS = [
    "scan_in[0:16]", "scan_out[0:16]", "scan_in[32]", "scan_out[32]", "test_mode", "scan_enable",
    "req0_valid", "req0_ready", "req0_data[0:64]",
    "clk_core", "clk_shift", "rst_n", "div_sync",
    "req1_valid", "req1_ready", "req1_data[0:64]",
    "scan_in[33]", "scan_out[33]", "scan_in[16:32]", "scan_out[16:32]",
]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        raise SystemExit(f"{path}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def cell_area(stat_path, macros):
    """Standard-cell area of the top from Yosys' stat report, macros left out."""
    area = 0.0
    count = 0
    for line in open(stat_path):
        found = re.match(r"\s+(\d+)\s+([\d.eE+]+)\s+(\S+)\s*$", line)
        if found and found.group(3) not in macros and found.group(3) != "cells":
            count += int(found.group(1))
            area += float(found.group(2))
    if count == 0:
        raise SystemExit(f"{stat_path}: no cell lines read")
    return count, area


def expand(pattern):
    found = re.match(r"(\w+)\[(\d+):(\d+)\]$", pattern)
    if not found:
        return [pattern]
    name, low, high = found.group(1), int(found.group(2)), int(found.group(3))
    return [f"{name}[{bit}]" for bit in range(low, high)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    width, height = lef_size(args.channel_lef, "mce_channel")
    sram_long, sram_short = lef_size(args.sram_lef, "fakeregfile_128x64")
    sram_long, sram_short = max(sram_long, sram_short), min(sram_long, sram_short)
    cells, area = cell_area(args.synth_stat, {"mce_channel", "fakeregfile_128x64"})

    # Columns: four partitions with their SRAMs under the inner edge
    columns = [snap_down(RING_MARGIN + HALO_X + n * (width + CHANNEL), MACRO_GRID) for n in range(4)]
    core_width = snap_down(columns[3] + width + HALO_X - RING_MARGIN, SITE)
    die_width = core_width + 2 * RING_MARGIN

    # Rows: strip, partition, SRAM, then the logic band in the middle
    strip = STRIP_ROWS * ROW
    sram_zone = 3 * HALO_Y + sram_short
    slot_width = width - sram_long + CHANNEL - 2 * HALO_X
    slot_area = 8 * max(slot_width, 0) * sram_short
    strip_area = 2 * strip * core_width
    needed = area * GROWTH / DENSITY
    band = max(MIN_BAND, (needed - slot_area - strip_area) / core_width)
    band = snap_up(band, 2 * ROW)
    spine = band + 2 * sram_zone
    core_height = snap_up(2 * (strip + HALO_Y + height) + spine, 2 * ROW)
    die_height = core_height + 2 * RING_MARGIN

    # The SRAM sits within two keep-outs of its partition, so no row is left between them.
    upper_y = snap_down(RING_MARGIN + core_height - strip - HALO_Y - height, MACRO_GRID)
    lower_y = snap_up(RING_MARGIN + strip + HALO_Y, MACRO_GRID)
    spine_low = lower_y + height
    spine_high = upper_y
    # The SRAM pins are 24 nm squares at the edge that faces the band, so each row puts that
    # edge where the pin centres fall on M4 tracks: the bottom edge of the upper row, the top
    # edge of the lower row.
    upper_sram_y = snap_up(upper_y - 2 * HALO_Y - sram_short, MACRO_GRID)
    lower_shift = (M4_OFFSET + SRAM_PIN / 2 - sram_short) % M4_PITCH
    lower_sram_y = snap_down(spine_low + 2 * HALO_Y - lower_shift, M4_PITCH) + lower_shift
    band_low = lower_sram_y + sram_short + HALO_Y
    band_high = upper_sram_y - HALO_Y

    # West ports, top to bottom, evenly spread over the spine
    west = [bit for pattern in WEST_PORTS for bit in expand(pattern)]
    pitch = snap_down((spine_high - spine_low - 2.0) / len(west), M4_PITCH)
    if pitch < 2 * M4_PITCH:
        raise SystemExit(f"{len(west)} west ports do not fit the spine at two tracks each")
    first = spine_low + (spine_high - spine_low + pitch * (len(west) - 1)) / 2
    first = snap_down(first - M4_OFFSET, M4_PITCH) + M4_OFFSET

    lines = [
        "# Generated by flow/top/floorplan_top.py from the partition abstract, the SRAM LEF and the",
        "# synthesized area; edit the generator, not this file.",
        f"# top cells {cells}, area {area:.1f} um2; band {band:.2f} um for {needed:.0f} um2 at {DENSITY}",
        f"set band {{{RING_MARGIN:.3f} {band_low:.3f} {die_width - RING_MARGIN:.3f} {band_high:.3f}}}",
        "set partitions {",
    ]
    for n in range(8):
        x = columns[n % 4]
        y, orient = (upper_y, "R0") if n < 4 else (lower_y, "MX")
        lines.append(f"  {n} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    # Both rows turn the SRAM so that its pin edge faces the band and rdata_out[0] lies east.
    # The macro script sets x to put its read data under the partition's q_rd_data pins.
    lines.append("set srams {")
    for n in range(8):
        y, orient = (upper_sram_y, "R90") if n < 4 else (lower_sram_y, "MYR90")
        lines.append(f"  {n} {{{y:.3f} {orient}}}")
    lines.append("}")
    lines.append(f"set west_pitch {pitch:.3f}")
    lines.append(f"set west_first {first:.3f}")
    lines.append("set west_ports {")
    for index in range(0, len(west), 8):
        lines.append("  " + " ".join("{%s}" % bit for bit in west[index:index + 8]))
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.mk, "w") as mk:
        mk.write("# Generated by flow/top/floorplan_top.py\n")
        mk.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = {RING_MARGIN:.3f} {RING_MARGIN:.3f} "
                 f"{die_width - RING_MARGIN:.3f} {die_height - RING_MARGIN:.3f}\n")
        mk.write(f"export MACRO_ROWS_HALO_X = {HALO_X}\nexport MACRO_ROWS_HALO_Y = {HALO_Y}\n")
    print(f"die {die_width:.2f} x {die_height:.2f} um, band {band:.2f} um, {cells} cells of {area:.0f} um2")


if __name__ == "__main__":
    main()
