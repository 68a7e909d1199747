"""Pin order of a block as CSV, from the pin list that abstract.tcl writes.

An edge pin's side is the die edge that its shape touches, and pins are counted along each side
from its west or south end. Supply straps, which touch no edge, have the side "area".
"""

import argparse
import csv
import sys

ALONG_X = ("north", "south", "area")


def side(rect, width, height):
    x_min, y_min, x_max, y_max = rect
    if x_min <= 0:
        return "west"
    if x_max >= width:
        return "east"
    if y_min <= 0:
        return "south"
    if y_max >= height:
        return "north"
    return "area"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("output")
    arguments = parser.parse_args()

    shapes = []
    size = None
    with open(arguments.pins) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] in ("pin", "strap"):
                shapes.append((fields[0], fields[1], fields[2], fields[3], fields[4],
                               tuple(float(value) for value in fields[5:9])))
            else:
                raise SystemExit(f"pin_order: unparsed line: {line.strip()}")
    if size is None or not shapes:
        raise SystemExit(f"pin_order: no die or no pins in {arguments.pins}")

    # A supply port's own shapes repeat its straps
    unique = {}
    for _, name, direction, use, layer, rect in shapes:
        unique.setdefault((name, layer, rect), (direction, use))

    rows = []
    for (name, layer, rect), (direction, use) in unique.items():
        x_min, y_min, x_max, y_max = rect
        rows.append({
            "pin": name, "direction": direction, "use": use,
            "side": side(rect, *size), "layer": layer,
            "x_um": (x_min + x_max) / 2, "y_um": (y_min + y_max) / 2,
            "width_um": x_max - x_min, "height_um": y_max - y_min,
        })
    sides = ["west", "north", "east", "south", "area"]
    rows.sort(key=lambda row: (sides.index(row["side"]),
                               row["x_um"] if row["side"] in ALONG_X else row["y_um"], row["pin"]))
    count = {}
    for row in rows:
        count[row["side"]] = count.get(row["side"], 0) + 1
        row["order"] = count[row["side"]]

    fields = ["pin", "direction", "use", "side", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value
                             for key, value in row.items()})
    print(f"pin_order: {arguments.output}, " + ", ".join(f"{count[name]} {name}" for name in sides if name in count))


if __name__ == "__main__":
    sys.exit(main())
