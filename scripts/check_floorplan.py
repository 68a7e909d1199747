#!/usr/bin/env python3
"""Holds a placed sccc_decoder to the floorplan and scan settings of flow/config.mk.

    scripts/check_floorplan.py [--config flow/config.mk] [--start build/flow/sccc_floorplan.odb]
        [--placed build/flow/sccc_placed.odb]

--placed also takes a DEF. Exits 1 on any failure, and when a check cannot run.
"""

import argparse
import fnmatch
import os
import re
import sys

# The database modules exist only inside OpenROAD's Python
try:
    import odb
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", __file__] + sys.argv[1:])

ROW_TOLERANCE_UM = 3.78
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
CHAIN_BUFFER = "sg13g2_buf_"


def read_settings(path):
    """Plain assignments of a makefile, with continuation lines joined."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1
        return passed


LOADED = []


def load(path, settings):
    """Each database keeps its own Tech and Design, held here for the whole run; returns the block."""
    tech = openroad.Tech()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
        tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        sizes = sorted({entry.split(":")[1] for entry in settings["MACRO_ROWS"].split()})
        for size in sizes:
            tech.readLef(os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
        design = openroad.Design(tech)
        design.readDef(path)
    else:
        design = openroad.Design(tech)
        design.readDb(path)
    LOADED.append((tech, design))
    return design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(master):
    return master.getWidth() * master.getHeight()


def check_outline(report, block, settings):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    aspect = float(settings["CORE_ASPECT_RATIO"])
    report.check(abs(width / height - aspect) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 east-west (planned {aspect}:1)")

    cells = sum(master_area(inst.getMaster()) for inst in block.getInsts())
    utilization = 100.0 * cells / (core.dx() * core.dy())
    target = float(settings["CORE_TARGET_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at placement start {utilization:.2f}% (target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f})")


def check_macros(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(settings["MACRO_HALO_UM"]) * dbu)
    channel = float(settings["MACRO_CHANNEL_UM"])
    tolerance = ROW_TOLERANCE_UM * dbu

    found = {}
    for inst in block.getInsts():
        match = re.match(r"^(u_\w+_ram\d?)/u_macro$", inst.getName())
        if inst.getMaster().isBlock() and match:
            found[match.group(1)] = inst
    plan = [entry.split(":") for entry in settings["MACRO_ROWS"].split()]
    report.check(sorted(found) == sorted(entry[0] for entry in plan),
                 f"macros {sorted(found)} match the plan")

    boxes = {}
    for wrapper, size, row, offset in plan:
        inst = found.get(wrapper)
        if inst is None:
            report.check(False, f"{wrapper}/u_macro exists")
            continue
        box = inst.getBBox()
        boxes[wrapper] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        side, depth = row.split("_")
        master = inst.getMaster().getName()
        report.check(master == f"RM_IHPSG13_1P_{size}_c2_bm_bist", f"{wrapper} is {master}")
        orient = inst.getOrient()
        expected = "R0" if side == "north" else "MX"
        report.check(orient == expected, f"{wrapper} orientation {orient} (planned {expected})")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{wrapper} fixed ({inst.getPlacementStatus()})")
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        report.check(inside, f"{wrapper} inside the core")
        offset = float(offset) * dbu
        if offset >= 0:
            planned_x = core.xMin() + offset
            actual_x = box.xMin()
        else:
            planned_x = core.xMax() + offset
            actual_x = box.xMax()
        report.check(abs(actual_x - planned_x) <= 0.48 * dbu,
                     f"{wrapper} at x {microns(block, actual_x - core.xMin()):.2f} um (planned {float(offset) / dbu:+.0f} um)")

    # Rows: outer against the core edge, inner one channel inside the outer row or at the edge
    for wrapper, size, row, offset in plan:
        if wrapper not in boxes:
            continue
        x0, y0, x1, y1 = boxes[wrapper]
        side, depth = row.split("_")
        behind = [boxes[other] for other, _, other_row, _ in plan
                  if other_row == f"{side}_outer" and other in boxes
                  and boxes[other][0] < x1 and boxes[other][2] > x0]
        if side == "north":
            edge_gap = core.yMax() - y1
            channel_gap = min((box[1] for box in behind), default=None)
            channel_gap = None if channel_gap is None else channel_gap - y1
        else:
            edge_gap = y0 - core.yMin()
            channel_gap = max((box[3] for box in behind), default=None)
            channel_gap = None if channel_gap is None else y0 - channel_gap
        if depth == "outer" or channel_gap is None:
            report.check(0 <= edge_gap <= tolerance,
                         f"{wrapper} against the {side} core edge ({microns(block, edge_gap):.2f} um)")
        else:
            report.check(abs(channel_gap - channel * dbu) <= tolerance,
                         f"{wrapper} {microns(block, channel_gap):.2f} um channel to its outer row (planned {channel:.0f})")

    # Halos: no overlap, no cell and no row inside
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart = (a[2] + halo <= b[0] or b[2] + halo <= a[0] or a[3] + halo <= b[1] or b[3] + halo <= a[1])
            if not apart:
                report.check(False, f"{first} and {second} are at least one halo apart")
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for wrapper, (x0, y0, x1, y1) in boxes.items():
            if box.xMin() < x1 + halo and box.xMax() > x0 - halo and box.yMin() < y1 + halo and box.yMax() > y0 - halo:
                intruders.append(f"{inst.getName()} in {wrapper}")
    report.check(not intruders, f"halos of {settings['MACRO_HALO_UM']} um clear of cells"
                 + (f": {len(intruders)}, first {intruders[:3]}" if intruders else ""))
    rows_inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in boxes.values():
            if box.xMin() < x1 + halo and box.xMax() > x0 - halo and box.yMin() < y1 + halo and box.yMax() > y0 - halo:
                rows_inside += 1
    report.check(rows_inside == 0, f"no row inside a halo ({rows_inside})")
    return found


def check_pins(report, block, settings, macros):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    halo = round(float(settings["MACRO_HALO_UM"]) * dbu)
    middle = (die.yMin() + die.yMax()) / 2
    band_bottom, band_top = die.yMin(), die.yMax()
    for inst in macros.values():
        box = inst.getBBox()
        if box.yMax() < middle:
            band_bottom = max(band_bottom, box.yMax() + halo)
        else:
            band_top = min(band_top, box.yMin() - halo)

    claimed = set()
    for group in settings["PIN_GROUPS"].split():
        edge, layer, span, patterns = group.split(":")
        ports = [bterm for bterm in block.getBTerms()
                 if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns.split(","))]
        if not report.check(bool(ports), f"{edge} pins {patterns} exist"):
            continue
        if span == "band":
            low, high = band_bottom, band_top
        else:
            first, second = span.split("+")
            low = macros[first].getBBox().xMax() + halo
            high = macros[second].getBBox().xMin() - halo
        wrong = []
        for bterm in ports:
            claimed.add(bterm.getName())
            shapes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not shapes:
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            for name, box in shapes:
                on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                           "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
                along = (box.yMin(), box.yMax()) if edge in ("west", "east") else (box.xMin(), box.xMax())
                if name != layer or not on_edge or along[0] < low or along[1] > high:
                    wrong.append(f"{bterm.getName()} on {name} at {microns(block, box.xMin()):.1f},{microns(block, box.yMin()):.1f}")
        report.check(not wrong, f"{len(ports)} {edge} pins on {layer} within {microns(block, low):.1f} to {microns(block, high):.1f} um"
                     + (f": {wrong[:4]}" if wrong else ""))
    unclaimed = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in claimed
                 and bterm.getSigType() not in ("POWER", "GROUND")]
    report.check(not unclaimed, f"every signal port belongs to a pin group {unclaimed[:4] if unclaimed else ''}")


def check_layers(report, block, settings):
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    report.check(settings.get("MAX_ROUTING_LAYER") == "Metal5" and settings.get("MIN_ROUTING_LAYER") in allowed,
                 f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() not in allowed:
                        above.add(bterm.getName())
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                above.add(net.getName())
                break
    report.check(not above, f"signal pins and wires on Metal1 to Metal5 {sorted(above)[:4] if above else ''}")


def check_supplies(report, block):
    design = LOADED[-1][1]
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    report.check(not floating, f"every supply pin on a supply net {floating[:4] if floating else ''}")
    for net in ("VDD", "VSS"):
        connected = design.evalTclString(f"check_power_grid -net {net}").strip()
        report.check(connected == "1", f"grid of {net} in one piece, reaching every supply pin")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_source(net, cache):
    if net is None:
        return ""
    key = net.getName()
    if key in cache:
        return cache[key]
    source = ""
    for bterm in net.getBTerms():
        source = bterm.getName()
    if not source:
        inst = driver_of(net)
        if inst is not None:
            for pin in ("CLK", "A"):
                iterm = inst.findITerm(pin)
                if iterm is not None and iterm.getNet() is not None:
                    source = clock_source(iterm.getNet(), cache)
                    break
    cache[key] = source
    return source


def ends_cleanly(inst, clock, cache):
    net = inst.findITerm("D").getNet()
    while net is not None:
        if net.getBTerms():
            return False
        driver = driver_of(net)
        if driver is None:
            return False
        master = driver.getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return False
        if master.startswith("sg13g2_buf_"):
            net = driver.findITerm("A").getNet()
            continue
        clk = driver.findITerm("CLK")
        if clk is not None:
            return clock_source(clk.getNet(), cache) == clock
        return True
    return False


def next_in_chain(net, index):
    """Scan flops or the scan_out port reached from a net through buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName() == f"scan_out[{index}]":
            found.append(bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SCD":
            found.append(inst)
        elif inst.getMaster().getName().startswith(CHAIN_BUFFER) and name == "A":
            found.extend(next_in_chain(inst.findITerm("X").getNet(), index))
    return found


def check_scan(report, block, settings):
    cache = {}
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    report.check(not plain and bool(flops), f"full scan: {len(flops)} scan flops, {len(plain)} plain flops")

    scan_enable = block.findBTerm("scan_en").getNet()
    enabled = 0
    for inst in flops:
        net = inst.findITerm("SCE").getNet()
        while net is not None and net != scan_enable:
            driver = driver_of(net)
            net = driver.findITerm("A").getNet() if driver is not None and driver.findITerm("A") else None
        enabled += net == scan_enable
    report.check(enabled == len(flops), f"scan enable of {enabled} of {len(flops)} flops from scan_en")

    planned = []
    for entry in settings["SCAN_CHAINS"].split():
        clock, count = entry.split(":")
        planned.extend([clock] * int(count))
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
    report.check(len(ports) == len(planned), f"{len(ports)} scan_in ports for {len(planned)} chains")

    stitched = set()
    for index, clock in enumerate(planned):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        problem = ""
        while net is not None:
            reached = next_in_chain(net, index)
            if len(reached) != 1:
                problem = f"{len(reached)} scan loads after {chain[-1].getName() if chain else 'the port'}"
                break
            item = reached[0]
            if isinstance(item, odb.dbBTerm):
                break
            if item.getName() in stitched or len(chain) > len(flops):
                problem = f"{item.getName()} twice"
                break
            chain.append(item)
            stitched.add(item.getName())
            net = item.findITerm("Q").getNet()
        if not report.check(not problem and bool(chain), f"chain {index} from scan_in[{index}] to scan_out[{index}]: "
                            + (problem or f"{len(chain)} flops")):
            continue
        clocks = {clock_source(inst.findITerm("CLK").getNet(), cache) for inst in chain}
        report.check(clocks == {clock}, f"chain {index} on {sorted(clocks)} (planned {clock})")
        report.check(ends_cleanly(chain[-1], clock, cache),
                     f"chain {index} ends on {chain[-1].getName()}, not a synchronizer's first stage")
    report.check(len(stitched) == len(flops), f"{len(stitched)} of {len(flops)} scan flops in a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--start", default="build/flow/sccc_floorplan.odb",
                        help="database at the start of placement")
    parser.add_argument("--placed", "--odb", default="build/flow/sccc_placed.odb",
                        help="placed database or DEF")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        start = load(arguments.start, settings)
        check_outline(report, start, settings)
        placed = load(arguments.placed, settings)
        macros = check_macros(report, placed, settings)
        check_pins(report, placed, settings, macros)
        check_layers(report, placed, settings)
        check_supplies(report, placed)
        check_scan(report, placed, settings)
    except Exception as error:  # a check that cannot run fails
        report.check(False, f"check could not run: {type(error).__name__}: {error}")
    print(f"{report.failures} failed" if report.failures else "floorplan and scan checks passed")
    sys.exit(1 if report.failures else 0)


main()
