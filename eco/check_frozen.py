"""Frozen outline, macros, pins and grid of an ECO database, and its changed cells; run with `openroad -python -exit`."""

import argparse
import os
import sys
from collections import Counter

import odb

EXAMPLES = 10
failures = []


def fail_now(message):
    print(f"FAIL  {message}")
    print("FROZEN LAYOUT FAIL")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail_now(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail_now(f"{path} holds no block")
    return db.getChip().getBlock()


def rectangle(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def compare(kind, frozen, eco, describe):
    """Compare two dicts of name -> figures; every difference is a failure of this kind."""
    differences = []
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            differences.append(f"{name}: missing")
        elif name not in frozen:
            differences.append(f"{name}: added")
        elif frozen[name] != eco[name]:
            differences.append(f"{name}: {describe(frozen[name], eco[name])}")
    for difference in differences[:EXAMPLES]:
        failures.append(f"{kind} {difference}")
    if len(differences) > EXAMPLES:
        failures.append(f"{kind} and {len(differences) - EXAMPLES} more differences")
    return len(differences)


def outline(block):
    return {"die": rectangle(block.getDieArea()), "core": rectangle(block.getCoreArea())}


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
    return found


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), *rectangle(box)))
        found[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), tuple(sorted(shapes)))
    return found


def grid(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes.append(("via", via.getName() if via else "", *rectangle(box)))
                else:
                    shapes.append((box.getTechLayer().getName(), box.getWireShapeType(), *rectangle(box)))
        found[net.getName()] = Counter(shapes)
    return found


def standard_cells(block, banned):
    """Instances of the base: not a macro or pad, not fill (LEF class CORE SPACER), not banned."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.getType() == "CORE_SPACER":
            continue
        if master.getName() in banned:
            continue
        found[inst.getName()] = (master.getName(), *inst.getLocation(), inst.getOrient())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--limit-pct", required=True, type=float)
    parser.add_argument("frozen")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.dont_use):
        fail_now(f"no banned-cell list {arguments.dont_use}")
    banned = {line.strip() for line in open(arguments.dont_use) if line.strip()}
    if not banned:
        fail_now(f"{arguments.dont_use} lists no cells")
    frozen = load(arguments.frozen)
    eco = load(arguments.eco)
    dbu = frozen.getDbUnitsPerMicron()
    if eco.getDbUnitsPerMicron() != dbu:
        fail_now(f"database units differ: {dbu} and {eco.getDbUnitsPerMicron()} per um")

    print(f"Frozen: {os.path.abspath(arguments.frozen)}")
    print(f"ECO:    {os.path.abspath(arguments.eco)}")

    def microns(values):
        return " ".join(f"{value / dbu:g}" if isinstance(value, int) else str(value) for value in values)

    def became(before, after):
        return f"{microns(before)} became {microns(after)}"

    # Pins: the kinds, or the shapes that only one database has
    def pin_change(before, after):
        if before[:2] != after[:2]:
            return f"{before[0]} {before[1]} became {after[0]} {after[1]}"
        missing = sorted(set(before[2]) - set(after[2]))
        added = sorted(set(after[2]) - set(before[2]))
        text = f"{len(missing)} shapes missing, {len(added)} added"
        for label, shapes in (("missing", missing), ("added", added)):
            if shapes:
                text += f", {label} {shapes[0][0]} {microns(shapes[0][1:])}"
        return text

    # Outline, macros, pins, grid
    frozen_outline = outline(frozen)
    compare("outline", frozen_outline, outline(eco), became)
    print(f"outline: die {microns(frozen_outline['die'])}, core {microns(frozen_outline['core'])} um")

    frozen_macros = macros(frozen)
    if not frozen_macros:
        fail_now("the frozen database has no macros")
    moved_macros = compare("macro", frozen_macros, macros(eco), became)
    print(f"macros: {len(frozen_macros)}, {moved_macros} differ in master, place or orientation")

    frozen_pins = pins(frozen)
    if not frozen_pins:
        fail_now("the frozen database has no pins")
    changed_pins = compare("pin", frozen_pins, pins(eco), pin_change)
    print(f"pins: {len(frozen_pins)}, {changed_pins} differ in name, layer or shape")

    frozen_grid = grid(frozen)
    eco_grid = grid(eco)
    if not frozen_grid or not any(frozen_grid.values()):
        fail_now("the frozen database has no supply wiring")
    for net in sorted(set(frozen_grid) | set(eco_grid)):
        if net not in eco_grid or net not in frozen_grid:
            failures.append(f"grid net {net} is missing from one database")
            continue
        missing = frozen_grid[net] - eco_grid[net]
        added = eco_grid[net] - frozen_grid[net]
        if missing or added:
            example = next(iter(missing or added))
            failures.append(f"grid {net}: {sum(missing.values())} shapes missing and {sum(added.values())} added, "
                            f"for example {'missing' if missing else 'added'} {example[0]} {microns(example[1:])}")
    print("grid: " + ", ".join(f"{net} {sum(shapes.values())} shapes and vias" for net, shapes in sorted(frozen_grid.items())))

    # Standard cells of the frozen database that are replaced or moved
    base = standard_cells(frozen, banned)
    if not base:
        fail_now("the frozen database has no standard cells")
    eco_cells = {}
    for inst in eco.getInsts():
        eco_cells[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
    removed = [name for name in base if name not in eco_cells]
    remastered = [name for name in base if name in eco_cells and eco_cells[name][0] != base[name][0]]
    moved = [name for name in base if name in eco_cells and eco_cells[name][0] == base[name][0]
             and eco_cells[name][1:] != base[name][1:]]
    frozen_names = {inst.getName() for inst in frozen.getInsts()}
    added = sum(1 for name in eco_cells if name not in frozen_names)
    changed = len(removed) + len(remastered) + len(moved)
    share = 100.0 * changed / len(base)

    print(f"Base: {len(base)} standard-cell instances of the frozen database, that is every instance that is "
          f"not a macro, not fill (LEF class CORE SPACER) and not of a banned master ({len(banned)} listed); "
          "taps, tie and antenna cells count")
    print("Changed: base instances missing from the ECO database by name, with another master, or at another "
          "location or orientation")
    print(f"changed: {changed} of {len(base)} ({share:.2f}%, at most {arguments.limit_pct:g}%): "
          f"{len(removed)} removed, {len(remastered)} another master, {len(moved)} moved; "
          f"{added} instances added by the ECO")
    for name in (removed + remastered + moved)[:EXAMPLES]:
        after = eco_cells.get(name)
        print(f"  {name}: {base[name][0]} at {microns(base[name][1:])}"
              + (f", now {after[0]} at {microns(after[1:])}" if after else ", removed"))
    if share > arguments.limit_pct:
        failures.append(f"cells {changed} of {len(base)} standard cells replaced or moved, {share:.2f}% "
                        f"over {arguments.limit_pct:g}%")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("FROZEN LAYOUT FAIL")
        sys.exit(1)
    print("FROZEN LAYOUT PASS")


main()
