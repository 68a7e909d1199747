"""Finish OpenROAD's abstract of a block: supply pins from the straps, obstructions by layer.

write_abstract_lef gives a supply net the pins that its port has in the database, which can leave
out straps, so every strap of the pin list (abstract.tcl) is added to its net's pin. Obstructions
are kept only on the layers named.
"""

import argparse
import re
import sys


def read_pins(path):
    straps = {}
    uses = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("\t")
            if fields[0] != "strap":
                continue
            name, _, use, layer = fields[1:5]
            rect = tuple(float(value) for value in fields[5:9])
            straps.setdefault(name, set()).add((layer, rect))
            uses[name] = use
    return straps, uses


def pin_shapes(lines):
    """(layer, rect) of a PIN block's ports."""
    shapes = set()
    layer = None
    for line in lines:
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
        if found:
            shapes.add((layer, tuple(float(value) for value in found.group(1).split())))
    return shapes


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def supply_pin(name, use, shapes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in shapes}):
        lines.append(f"      LAYER {layer} ;")
        for _, rect in sorted(shape for shape in shapes if shape[0] == layer):
            lines.append("        RECT  " + " ".join(number(value) for value in rect) + " ;")
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("output")
    parser.add_argument("--obstruction-layers", required=True)
    arguments = parser.parse_args()
    obstruction_layers = set(arguments.obstruction_layers.split(","))

    straps, uses = read_pins(arguments.pins)
    if not straps:
        raise SystemExit(f"abstract: no supply straps in {arguments.pins}")
    with open(arguments.lef) as stream:
        lines = stream.read().splitlines()

    output = []
    seen = set()
    added = 0
    dropped = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        pin = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if pin and pin.group(1) in straps:
            name = pin.group(1)
            end = lines.index(f"  END {name}", index)
            shapes = pin_shapes(lines[index:end])
            added += len(straps[name] - shapes)
            output += supply_pin(name, uses[name], shapes | straps[name])
            seen.add(name)
            index = end + 1
            continue
        if re.match(r"\s*OBS\s*$", line):
            for name in sorted(set(straps) - seen):
                added += len(straps[name])
                output += supply_pin(name, uses[name], straps[name])
                seen.add(name)
            output.append(line)
            index += 1
            keep = True
            while not re.match(r"\s*END\s*$", lines[index]):
                layer = re.match(r"\s*LAYER\s+(\S+)", lines[index])
                if layer:
                    keep = layer.group(1) in obstruction_layers
                    if not keep:
                        dropped.add(layer.group(1))
                if keep:
                    output.append(lines[index])
                index += 1
            continue
        output.append(line)
        index += 1
    if seen != set(straps):
        raise SystemExit(f"abstract: no OBS section in {arguments.lef} to place the supply pins before")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"abstract: {arguments.output}, supply pins {' '.join(sorted(seen))}, "
          f"{added} strap shapes added, obstructions dropped on {' '.join(sorted(dropped)) or 'no layer'}")


if __name__ == "__main__":
    sys.exit(main())
