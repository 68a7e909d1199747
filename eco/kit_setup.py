#!/usr/bin/env python3
"""Updated extraction rules, layer RC and banned-cell list of the kit update, from the installed kit."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

SCALED_LEVELS = range(1, 6)
SCALED_LAYERS = [f"Metal{level}" for level in SCALED_LEVELS]
LIBERTY_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class KitError(Exception):
    pass


def number(value):
    return f"{value:.6g}"


# OpenRCX rules: tables of "Metal N KIND ..." with rows of distance, coupling, ground and
# resistance per unit length. A RESOVER table holds two neighbour distances, a copy of the first
# and the resistance, so it has no capacitance at all and is copied as it stands.
def scale_rules(text, scale):
    lines = text.split("\n")
    if not lines[0].startswith("Extraction Rules for OpenRCX"):
        raise KitError("extraction rules: no OpenRCX title line")
    if "LayerCount 7" not in lines:
        raise KitError("extraction rules: no 'LayerCount 7' line")

    output = []
    level = None
    kind = None
    indexed = False
    rows_left = 0
    scaled_rows = {level: 0 for level in SCALED_LEVELS}
    tables = set()
    for number_line, line in enumerate(lines, 1):
        words = line.split()
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+.*)?$", line)
        if header:
            if rows_left:
                raise KitError(f"extraction rules, line {number_line}: table ended {rows_left} rows early")
            level = int(header.group(1))
            kind = header.group(2)
            indexed = header.group(3) is not None
            tables.add((level, kind))
            output.append(line)
            continue
        count = re.match(r"^DIST count (\d+) width [0-9.]+$", line)
        if count:
            if level is None or not indexed:
                raise KitError(f"extraction rules, line {number_line}: table without its own metal header")
            rows_left = int(count.group(1))
            output.append(line)
            continue
        if line == "END DIST":
            if rows_left:
                raise KitError(f"extraction rules, line {number_line}: table ended {rows_left} rows early")
            level = None
            output.append(line)
            continue
        if rows_left:
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise KitError(f"extraction rules, line {number_line}: not a table row: {line}")
            if len(values) != 4:
                raise KitError(f"extraction rules, line {number_line}: {len(values)} columns, expected 4")
            rows_left -= 1
            if level in SCALED_LEVELS and kind != "RESOVER":
                distance, coupling, ground, resistance = words
                line = " ".join([distance, number(float(coupling) * scale),
                                 number(float(ground) * scale), resistance])
                scaled_rows[level] += 1
            output.append(line)
            continue
        if words and re.match(r"^[-0-9.]", words[0]):
            raise KitError(f"extraction rules, line {number_line}: row outside a table: {line}")
        output.append(line)

    if rows_left:
        raise KitError("extraction rules: the last table ends early")
    for level in SCALED_LEVELS:
        for kind in ["RESOVER", "OVER", "UNDER"]:
            if (level, kind) not in tables:
                raise KitError(f"extraction rules: no 'Metal {level} {kind}' section")
        if scaled_rows[level] == 0:
            raise KitError(f"extraction rules: no capacitance rows for Metal {level}")
    for level in [6, 7]:
        if (level, "OVER") not in tables:
            raise KitError(f"extraction rules: no 'Metal {level} OVER' section")
    return "\n".join(output), scaled_rows


# Layer RC of the platform: Metal1 to Metal5 and the signal and clock wires, which are routed on
# them, get the scaled capacitance; vias keep theirs
def scale_layer_rc(text, scale):
    output = []
    found = set()
    capacitance = re.compile(r"(-capacitance\s+)([-+0-9.eE]+)")
    for line in text.split("\n"):
        layer = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
        wire = re.match(r"^\s*set_wire_rc\s+(-signal|-clock)\s", line)
        key = None
        if layer and layer.group(1) in SCALED_LAYERS:
            key = layer.group(1)
        elif wire:
            key = wire.group(1)
        if key is not None:
            matches = capacitance.findall(line)
            if len(matches) != 1:
                raise KitError(f"layer RC: no single -capacitance value in: {line}")
            if key in found:
                raise KitError(f"layer RC: {key} is set twice")
            found.add(key)
            line = capacitance.sub(lambda match: match.group(1) + f"{float(match.group(2)) * scale:.5E}", line)
        output.append(line)
    missing = [key for key in SCALED_LAYERS + ["-signal", "-clock"] if key not in found]
    if missing:
        raise KitError(f"layer RC: no capacitance for {', '.join(missing)}")
    return "\n".join(output)


# Banned masters: names and families expanded on the cells of each corner's Liberty
def banned_cells(patterns, library_folder):
    expansions = {}
    for corner in LIBERTY_CORNERS:
        path = library_folder / f"sg13g2_stdcell_{corner}.lib"
        if not path.is_file():
            raise KitError(f"no Liberty file {path}")
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", path.read_text(), re.MULTILINE)
        if not cells:
            raise KitError(f"no cells in {path}")
        found = []
        for pattern in patterns:
            matches = sorted(cell for cell in cells if fnmatch.fnmatchcase(cell, pattern))
            if not matches:
                raise KitError(f"{path.name}: no cell matches {pattern}")
            found += [cell for cell in matches if cell not in found]
        expansions[corner] = found
    first = expansions[LIBERTY_CORNERS[0]]
    for corner, found in expansions.items():
        if found != first:
            raise KitError(f"banned cells differ between corners: {corner} has {' '.join(found)}")
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--scale", required=True, type=float)
    parser.add_argument("--banned", required=True, nargs="+")
    arguments = parser.parse_args()

    for name in ["PDK_ROOT", "FLOW_HOME"]:
        if not os.environ.get(name):
            raise KitError(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    rules_path = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    layer_rc_path = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
    library_folder = kit / "libs.ref" / "sg13g2_stdcell" / "lib"
    for path in [rules_path, layer_rc_path]:
        if not path.is_file():
            raise KitError(f"no file {path}")

    rules, scaled_rows = scale_rules(rules_path.read_text(), arguments.scale)
    layer_rc = scale_layer_rc(layer_rc_path.read_text(), arguments.scale)
    cells = banned_cells(arguments.banned, library_folder)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "IHP_rcx_patterns.rules").write_text(rules)
    header = (f"# Generated by eco/kit_setup.py from {layer_rc_path}: capacitance of Metal1 to Metal5 "
              f"and of the signal and clock wires times {arguments.scale}\n")
    (arguments.out / "setRC.tcl").write_text(header + layer_rc)
    (arguments.out / "dont_use.txt").write_text("".join(cell + "\n" for cell in cells))

    print(f"{rules_path.name}: capacitance times {arguments.scale} in "
          + ", ".join(f"Metal{level} {rows} rows" for level, rows in scaled_rows.items())
          + "; TopMetal1, TopMetal2 and resistance as installed")
    print(f"setRC.tcl: capacitance times {arguments.scale} on {', '.join(SCALED_LAYERS)}, signal and clock wires")
    print(f"dont_use.txt: {len(cells)} cells: {' '.join(cells)}")
    print(f"Written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"KIT SETUP FAIL  {error}")
        sys.exit(1)
