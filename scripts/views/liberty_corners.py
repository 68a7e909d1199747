"""Checks that the timing models of one design differ by corner as the corners' delays do.

write_timing_model gives every model the slow corner's clock-to-output when several corners are
loaded in its session, which hides hold misses in the chip. This check reads the slow, typical and
fast models of one design and requires, for every clock-to-output arc (rising_edge or falling_edge)
and every clock-tree path (min_clock_tree_path, max_clock_tree_path), the largest delay of the arc
to fall strictly from slow to typical to fast. Setup and hold arcs are not compared, since a hold
value may be of either sign.

The check fails when a model cannot be read, holds no such arc, or lacks an arc of another model.
Usage: liberty_corners.py SLOW.lib TYP.lib FAST.lib; prints LIBERTY CORNERS PASS or FAIL.
"""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
ARC_TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!$]+|[(){}:;,]')


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    position = 0
    for found in TOKEN.finditer(text):
        gap = text[position:found.start()]
        if gap.strip():
            raise ParseError(f"unexpected text {gap.strip()[:40]!r}")
        position = found.end()
        yield found.group(0)
    if text[position:].strip():
        raise ParseError(f"unexpected text {text[position:].strip()[:40]!r}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group_body(stream):
    """A group's statements up to its closing brace, as (name, args, body or value) items."""
    items = []
    for name in stream:
        if name == "}":
            return items
        mark = next(stream)
        if mark == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(unquote(token))
            else:
                raise ParseError(f"attribute {name} does not end")
            items.append((name, None, " ".join(value)))
        elif mark == "(":
            args = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    args.append(unquote(token))
            else:
                raise ParseError(f"statement {name} does not end")
            after = next(stream)
            if after == "{":
                items.append((name, args, parse_group_body(stream)))
            elif after == ";":
                items.append((name, args, None))
            else:
                raise ParseError(f"statement {name} is followed by {after!r}")
        else:
            raise ParseError(f"statement {name} is followed by {mark!r}")
    raise ParseError("a group does not end")


def read_library(path):
    with open(path, encoding="utf-8") as handle:
        stream = tokens(handle.read())
    top = []
    for name in stream:
        if next(stream) != "(":
            raise ParseError(f"{name} does not open a group")
        args = []
        for token in stream:
            if token == ")":
                break
            if token != ",":
                args.append(unquote(token))
        if next(stream) != "{":
            raise ParseError(f"{name} does not open a group")
        top.append((name, args, parse_group_body(stream)))
    libraries = [item for item in top if item[0] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    return libraries[0]


def table_values(body):
    values = []
    for name, args, _ in body:
        if name == "values":
            for arg in args:
                values.extend(float(number) for number in arg.replace(",", " ").split())
    return values


def arcs(library):
    """The largest delay of each arc, keyed by (cell, pin, related pin, timing type, table)."""
    found = {}

    def walk_pin(cell, pin, body):
        for name, args, item in body:
            if name in ("pin", "bus") and isinstance(item, list):
                for child in args:
                    walk_pin(cell, child, item)
            if name != "timing" or not isinstance(item, list):
                continue
            attributes = {key: value for key, _, value in item if isinstance(value, str)}
            kind = attributes.get("timing_type", "combinational")
            if kind not in ARC_TYPES:
                continue
            related = attributes.get("related_pin", "")
            for table, _, table_body in item:
                if table in DELAY_TABLES and isinstance(table_body, list):
                    values = table_values(table_body)
                    if not values:
                        raise ParseError(f"{pin} {kind} {table} has no values")
                    key = (cell, pin, related, kind, table)
                    found[key] = max(found.get(key, values[0]), max(values))

    for name, args, body in library[2]:
        if name == "cell" and isinstance(body, list):
            for pin_name, pin_args, pin_body in body:
                if pin_name in ("pin", "bus") and isinstance(pin_body, list):
                    for pin in pin_args:
                        walk_pin(args[0], pin, pin_body)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow")
    parser.add_argument("typ")
    parser.add_argument("fast")
    options = parser.parse_args()
    corners = (("slow", options.slow), ("typ", options.typ), ("fast", options.fast))
    models = {}
    for corner, path in corners:
        try:
            models[corner] = arcs(read_library(path))
        except (OSError, ParseError, ValueError, StopIteration) as error:
            print(f"LIBERTY CORNERS FAIL: {path} cannot be read: {error or 'ends early'}")
            return 1
        if not models[corner]:
            print(f"LIBERTY CORNERS FAIL: {path} has no clock-to-output or clock-tree arc")
            return 1
    keys = set(models["slow"])
    misses = []
    for corner in ("typ", "fast"):
        if set(models[corner]) != keys:
            differing = sorted(set(models[corner]) ^ keys)
            misses.append(f"{corner} and slow differ in {len(differing)} arcs, first {differing[0]}")
    if not misses:
        for key in sorted(keys):
            slow, typ, fast = (models[corner][key] for corner in ("slow", "typ", "fast"))
            if not slow > typ > fast:
                misses.append(f"{' '.join(key[1:])}: slow {slow:.4f}, typ {typ:.4f}, fast {fast:.4f}")
    kinds = {}
    for key in keys:
        kinds[key[3]] = kinds.get(key[3], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"LIBERTY CORNERS FAIL: {len(misses)} of {len(keys)} arcs not slower at slow than at "
              f"typ and at typ than at fast ({summary})")
        return 1
    ratio = max(models["fast"][key] / models["slow"][key] for key in keys if models["slow"][key] > 0)
    print(f"LIBERTY CORNERS PASS: {len(keys)} arcs ({summary}) fall from slow to typ to fast; "
          f"largest fast-to-slow ratio {ratio:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
