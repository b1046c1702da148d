#!/usr/bin/env python3
"""Command ports of mce_top clear of the power grid's M5 shapes (openroad -python).

Each command port and forwarded clock of the top leaves the die edge on M5 towards its
partition. Its M5 track must keep the technology's M5 spacing beside a wide wire to every M5
shape of the power grid between the die edge and the partition, or the router cannot leave
the pin on M5. Prints one PASS or FAIL line and exits non-zero on FAIL or on anything it
cannot read.
"""

import argparse
import re
import sys

import odb

PORTS = re.compile(r"^(row_cmd|col_cmd|col_tag|row_clk|col_clk)_(\d)(\[\d+\])?$")
PARTITION_MASTER = "mce_channel"
STRAP_WIDTH_UM = 0.12


def fail(message):
    print(f"FAIL port tracks: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="mce_top database with ports and power grid (2_floorplan.odb or later)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:  # noqa: BLE001 - any read failure is a FAIL
        fail(f"{args.odb} not read ({error})")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != "mce_top":
        fail(f"{args.odb} holds no mce_top")
    dbu = block.getDbUnitsPerMicron()
    m5 = db.getTech().findLayer("M5")
    if m5 is None:
        fail("no layer M5 in the technology")
    spacing = m5.getSpacing(round(STRAP_WIDTH_UM * dbu), 0)
    if spacing <= 0:
        fail("M5 spacing beside a wide wire not read from the technology")

    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M5":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not straps:
        fail("no M5 shape of the power grid in the database")

    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION_MASTER:
            found = re.search(r"(\d+)$", inst.getName())
            partitions[int(found.group(1))] = inst.getBBox()
    if len(partitions) != 8:
        fail(f"{len(partitions)} partitions found, 8 expected")

    die = block.getDieArea()
    checked = 0
    bad = []
    for bterm in block.getBTerms():
        found = PORTS.match(bterm.getName())
        if not found:
            continue
        channel = int(found.group(2))
        box = partitions[channel]
        way = (box.yMax(), die.yMax()) if channel < 4 else (die.yMin(), box.yMin())
        pins = [b for bpin in bterm.getBPins() for b in bpin.getBoxes()]
        if not pins:
            fail(f"port {bterm.getName()} has no pin shape")
        for pin in pins:
            if pin.getTechLayer().getName() != "M5":
                bad.append(f"{bterm.getName()} on {pin.getTechLayer().getName()}, not M5")
                continue
            checked += 1
            for sx0, sy0, sx1, sy1 in straps:
                if sy1 < way[0] or sy0 > way[1]:
                    continue
                gap = max(sx0 - pin.xMax(), pin.xMin() - sx1)
                if gap < spacing:
                    bad.append(f"{bterm.getName()} at x {pin.xMin() / dbu:.3f}-{pin.xMax() / dbu:.3f} um, "
                               f"{gap / dbu:.3f} um from the M5 shape at x {sx0 / dbu:.3f}-{sx1 / dbu:.3f} um")
    if checked != 416:
        bad.append(f"{checked} command-port pins on M5, 416 expected")
    rule = f"M5 spacing {spacing / dbu:.3f} um to {len(straps)} M5 power shapes"
    if bad:
        for line in bad:
            print(f"  {line}")
        print(f"FAIL port tracks: {len(bad)} of {checked} command-port pins break the {rule}")
        sys.exit(1)
    print(f"PASS port tracks: {checked} command-port pins keep the {rule}")


if __name__ == "__main__":
    main()
