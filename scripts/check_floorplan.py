#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, one PASS or FAIL line each (openroad -python)."""

import argparse
import os
import re
import subprocess
import sys

import odb

TARGET_UTILIZATION = 62.0
# The outline steps in 0.432 um of width (about 0.6 points of utilization) and
# the growth through the layout is estimated before it happens, so the
# utilization may stray by two points.
UTILIZATION_TOLERANCE = 2.0
# The outline is sized for 62% after routing. A placed partition is held to the
# same target less the growth that flow/floorplan.py allows after placement.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from floorplan import CHANNEL_LAYOUT_GROWTH  # noqa: E402
PLACED_UTILIZATION = TARGET_UTILIZATION / (1 + CHANNEL_LAYOUT_GROWTH)
ASPECT = 3.0
ASPECT_TOLERANCE = 0.01
MAX_CHANNEL_UM = 10.0

LEVELS = {
    "channel": dict(design="mce_channel", max_layer="M6", supply_layer="M6",
                    chains=[0, 1, 2, 3]),
    "top": dict(design="mce_top", max_layer="M7", supply_layer=None, chains=[32, 33]),
}

# Ports on the partition's outer edge. Every other partition port is on the
# inner edge. At the top, channel N's commands leave north for N below 4 and
# south otherwise, and every other port is on the west edge.
OUTER_PORTS = re.compile(r"^(row_cmd|col_cmd|col_tag)\[\d+\]$|^(row_clk|col_clk)$")
TOP_CHANNEL_PORTS = re.compile(r"^(row_cmd|col_cmd|col_tag|row_clk|col_clk)_(\d)(\[\d+\])?$")
SRAM_MASTER = "fakeregfile_128x64"
PARTITION_MASTER = "mce_channel"
SYNC_FIRST_STAGE = re.compile(r"\.stage1\$_DFF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")

failures = 0


def result(ok, item, figure):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {figure}")


def flow_settings(config, work, names):
    """The settings as the flow sees them, read through ORFS's own make."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={config}",
               f"WORK_HOME={work}"] + [f"print-{name}" for name in names]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"FAIL settings: make could not read {config}\n{run.stderr}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"FAIL settings: {' '.join(missing)} not printed by make")
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(block, level):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            core_area -= master.getWidth() * master.getHeight()
        else:
            cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    if level == "top":
        result(True, "utilization", f"{utilization:.1f}% of the core outside macros, no target at the top")
        return
    result(abs(utilization - PLACED_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.1f}% of the core outside macros after placement, target "
           f"{PLACED_UTILIZATION:.1f} +/- {UTILIZATION_TOLERANCE:.0f} "
           f"({TARGET_UTILIZATION:.0f}% routed less {CHANNEL_LAYOUT_GROWTH:.0%} of growth)")


def check_keepouts(block, halo_x, halo_y):
    core = block.getCoreArea()
    outside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                or box.yMax() > core.yMax():
            outside.append(inst.getName())
    result(not outside, "keep-out at the core edge",
           f"{len(outside)} cells outside the core" + (f", first {outside[0]}" if outside else ""))

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        result(True, "macro halos", "no macros at this level")
        return
    inside = []
    dx = round(halo_x * block.getDbUnitsPerMicron())
    dy = round(halo_y * block.getDbUnitsPerMicron())
    boxes = [macro.getBBox() for macro in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        box = inst.getBBox()
        for macro in boxes:
            if box.xMax() > macro.xMin() - dx and box.xMin() < macro.xMax() + dx \
                    and box.yMax() > macro.yMin() - dy and box.yMin() < macro.yMax() + dy:
                inside.append(inst.getName())
                break
    result(not inside, "macro halos",
           f"{len(inside)} cells within {halo_x} x {halo_y} um of a macro"
           + (f", first {inside[0]}" if inside else ""))


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    result(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
           f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, height {ratio:.3f} "
           f"times the width, target {ASPECT:.0f}")


def expected_edge(level, name):
    if level == "channel":
        return "north" if OUTER_PORTS.match(name) else "south"
    found = TOP_CHANNEL_PORTS.match(name)
    if found:
        return "north" if int(found.group(2)) < 4 else "south"
    return "west"


def check_pin_sides(block, level):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        count += 1
        box = pins[0].getBBox()
        edges = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                 "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        if not edges[expected_edge(level, bterm.getName())]:
            wrong.append(bterm.getName())
    rule = ("commands and forwarded clocks outer, the rest inner" if level == "channel"
            else "channel commands over their partitions, the rest west")
    result(count > 0 and not wrong, "pin sides",
           f"{count} pins, {len(wrong)} off their edge ({rule})" + (f", first {wrong[0]}" if wrong else ""))


def pin_edge(inst):
    """The side of an instance's bounding box on which its signal pins lie."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"south": y - box.yMin(), "north": box.yMax() - y,
                 "west": x - box.xMin(), "east": box.xMax() - x}
    return min(distances, key=distances.get)


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        result(True, "macro orientation", "no macros at this level")
        return
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
    wrong = []
    for inst in macros:
        box = inst.getBBox()
        upper = (box.yMin() + box.yMax()) / 2 > middle
        name = inst.getMaster().getName()
        if name == SRAM_MASTER:
            edge = pin_edge(inst)
            if edge != ("south" if upper else "north"):
                wrong.append(f"{inst.getName()} pins {edge}")
        elif name == PARTITION_MASTER:
            if inst.getOrient() != ("R0" if upper else "MX"):
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
    result(not wrong, "macro orientation",
           f"{len(macros)} macros, {len(wrong)} wrong (SRAM pins to the band, partitions R0 above "
           f"and MX below)" + (f", first {wrong[0]}" if wrong else ""))

    partitions = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda box: (box.yMin(), box.xMin()))
    gaps = []
    for left, right in zip(partitions, partitions[1:]):
        if left.yMin() == right.yMin():
            gaps.append(microns(block, right.xMin() - left.xMax()))
    if partitions:
        result(bool(gaps) and max(gaps) <= MAX_CHANNEL_UM, "partition channels",
               f"widest {max(gaps) if gaps else float('nan'):.2f} um, at most {MAX_CHANNEL_UM:.0f}")


def is_repeater(inst):
    """A buffer, inverter or delay cell: one signal input and one output."""
    master = inst.getMaster()
    if master.isBlock() or FLOP.match(master.getName()):
        return False
    directions = [mterm.getIoType() for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND")]
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1 and len(directions) == 2


def trace_forward(net, seen_limit=64):
    """Follow a net through buffers and inverters to its other loads."""
    loads = []
    stack = [net]
    while stack and seen_limit:
        seen_limit -= 1
        current = stack.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet():
                        stack.append(out.getNet())
            else:
                loads.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(bterm)
    return loads


def driver_port(net, limit=64):
    """The port that drives a net through buffers and inverters, if any."""
    while net and limit:
        limit -= 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not is_repeater(driver):
            return None
        net = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()][0].getNet()
    return None


def check_chains(block, chains):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    result(bool(flops) and not plain, "scan flops",
           f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))

    bad_enable = [inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
                  and driver_port(inst.findITerm("SE").getNet()) != "scan_enable"]
    result(not bad_enable, "scan enable",
           f"{len(bad_enable)} scan flops whose SE is not driven from scan_enable"
           + (f", first {bad_enable[0]}" if bad_enable else ""))

    on_chain = set()
    ends = []
    complete = 0
    for index in chains:
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            result(False, f"scan chain {index}", "no scan_in port or net")
            continue
        net = port.getNet()
        length = 0
        last = None
        while True:
            loads = trace_forward(net)
            scan_loads = [load for load in loads if isinstance(load, odb.dbITerm)
                          and load.getMTerm().getName() == "SI"]
            out_ports = [load for load in loads if isinstance(load, odb.dbBTerm)
                         and load.getName() == f"scan_out[{index}]"]
            if out_ports and not scan_loads:
                ends.append((index, last))
                complete += 1
                result(True, f"scan chain {index}", f"{length} flops, scan_in[{index}] to scan_out[{index}]")
                break
            if len(scan_loads) != 1:
                result(False, f"scan chain {index}",
                       f"broken after {length} flops at {last.getName() if last else 'the port'}: "
                       f"{len(scan_loads)} SI loads")
                break
            flop = scan_loads[0].getInst()
            if flop.getName() in on_chain:
                result(False, f"scan chain {index}", f"loops back at {flop.getName()}")
                break
            on_chain.add(flop.getName())
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
            if net is None:
                result(False, f"scan chain {index}", f"{flop.getName()} QN drives nothing")
                break

    result(complete == len(chains), "chain count", f"{complete} complete chains of {len(chains)}")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    result(bool(flops) and not missing, "flops on chains",
           f"{len(flops) - len(missing)} of {len(flops)}" + (f", first missing {missing[0]}" if missing else ""))
    sync_ends = [f"chain {index} on {last.getName()}" for index, last in ends
                 if last is not None and SYNC_FIRST_STAGE.search(last.getName())]
    result(not sync_ends, "chain ends", f"{len(sync_ends)} chains end on a synchronizer's first stage"
           + (f", {sync_ends[0]}" if sync_ends else ""))


def check_supplies(block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    result(not open_pins, "supply connections",
           f"{len(open_pins)} supply pins on no net" + (f", first {open_pins[0]}" if open_pins else ""))


def check_layers(block, settings, level):
    expected = LEVELS[level]["max_layer"]
    result(settings["MAX_ROUTING_LAYER"] == expected, "routing layers",
           f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, specification {expected}")

    tech = block.getDataBase().getTech()
    top = tech.findLayer(expected).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    result(not high, "pin layers", f"{len(high)} pins above {expected}" + (f", first {high[0]}" if high else ""))

    supply_layer = LEVELS[level]["supply_layer"]
    if supply_layer:
        layers = set()
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        result(layers == {supply_layer}, "supply pins",
               f"on {' '.join(sorted(layers)) or 'no layer'}, specification {supply_layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--work", required=True, help="the level's WORK_HOME")
    args = parser.parse_args()

    settings = flow_settings(os.path.abspath(args.config), os.path.abspath(args.work),
                             ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "SCAN_CHAINS"])
    db = odb.dbDatabase.create()
    if not os.path.exists(args.odb):
        raise SystemExit(f"FAIL database: {args.odb} not found")
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != LEVELS[args.level]["design"]:
        raise SystemExit(f"FAIL database: {args.odb} holds no {LEVELS[args.level]['design']}")

    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    check_utilization(block, args.level)
    if args.level == "channel":
        check_outline(block)
    check_keepouts(block, *halo)
    check_pin_sides(block, args.level)
    check_macros(block)
    chains = LEVELS[args.level]["chains"]
    result(int(settings["SCAN_CHAINS"]) == len(chains), "chain setting",
           f"SCAN_CHAINS {settings['SCAN_CHAINS']}, specification {len(chains)}")
    check_chains(block, chains)
    check_layers(block, settings, args.level)
    check_supplies(block)

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
