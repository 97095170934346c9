#!/usr/bin/env python3
"""Revision B's pins against revision A's, from pin tables or DEFs."""

import argparse
import csv
import re
import sys
from fractions import Fraction

COLUMNS = ["name", "direction", "layer", "edge", "x", "y", "shape"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise Unreadable(f"{where}: '{text}' is not a number")


def um(value):
    return f"{float(value):.4f}"


def edge_of(box, die):
    """The die edges that a pin touches, as west, east+north and the like, or none."""
    edges = [name for name, touches in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                        ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touches]
    return "+".join(edges) or "none"


def read_table(path):
    with open(path, newline="") as channel:
        lines = channel.read().splitlines()
    comments = 0
    while comments < len(lines) and lines[comments].startswith("#"):
        comments += 1
    dies = [re.match(r"#\s*(\S+)\s+die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line) for line in lines[:comments]]
    dies = [match for match in dies if match]
    if len(dies) != 1:
        raise Unreadable(f"{path}: the comment lines at the top must give the design and its die once")
    design = dies[0].group(1)
    die = [number(text, path) for text in dies[0].groups()[1:]]
    rows = list(csv.reader(lines[comments:]))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: the first line after the comments must be the header {','.join(COLUMNS)}")
    pins = {}
    for line, row in enumerate(rows[1:], start=comments + 2):
        where = f"{path}:{line}"
        if len(row) != len(COLUMNS):
            raise Unreadable(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
        name, direction, layer, edge, x, y, shape = row
        size = shape.split("x")
        if len(size) != 2:
            raise Unreadable(f"{where}: shape '{shape}' is not WIDTHxHEIGHT")
        if name in pins:
            raise Unreadable(f"{where}: pin {name} is listed twice")
        pin = {"direction": direction, "layer": layer, "edge": edge, "x": number(x, where),
               "y": number(y, where), "shape": tuple(number(value, where) for value in size)}
        width, height = pin["shape"]
        box = [pin["x"] - width / 2, pin["y"] - height / 2, pin["x"] + width / 2, pin["y"] + height / 2]
        if edge_of(box, die) != edge:
            raise Unreadable(f"{where}: pin {name} is given as {edge}, but its shape touches {edge_of(box, die)}")
        pins[name] = pin
    return design, die, pins


# DEF pins: one shape each, placed and oriented

def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orientation]


def read_def(path):
    with open(path) as channel:
        text = re.sub(r"#[^\n]*", "", channel.read())
    design = re.search(r"\bDESIGN\s+(\S+)\s*;", text)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"\bDIEAREA\s+(.*?);", text, re.S)
    section = re.search(r"\bPINS\s+\d+\s*;(.*?)\bEND\s+PINS\b", text, re.S)
    if not (design and units and area and section):
        raise Unreadable(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(corners) < 2:
        raise Unreadable(f"{path}: DIEAREA has {len(corners)} points")
    die_dbu = [min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners)]
    die = [Fraction(value, dbu) for value in die_dbu]

    pins = {}
    for statement in re.split(r";", section.group(1)):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: cannot read the pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        where = f"{path}: pin {name}"
        fields = {"direction": "", "use": "SIGNAL", "shapes": [], "place": None}
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "+" and position + 1 < len(tokens):
                keyword = tokens[position + 1]
                position += 2
                if keyword == "DIRECTION":
                    fields["direction"] = tokens[position].lower()
                elif keyword == "USE":
                    fields["use"] = tokens[position]
                elif keyword == "LAYER":
                    layer = tokens[position]
                    start = tokens.index("(", position) if "(" in tokens[position:] else len(tokens)
                    rectangle = tokens[start:start + 8]
                    if ("+" in tokens[position:start] or len(rectangle) != 8
                            or [rectangle[i] for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]):
                        raise Unreadable(f"{where}: LAYER {layer} without a rectangle")
                    try:
                        values = [int(rectangle[i]) for i in (1, 2, 5, 6)]
                    except ValueError:
                        raise Unreadable(f"{where}: LAYER {layer} without a rectangle")
                    fields["shapes"].append((layer, values))
                    position = start + 8
                    continue
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    try:
                        x, y, orientation = int(tokens[position + 1]), int(tokens[position + 2]), tokens[position + 4]
                    except (IndexError, ValueError):
                        raise Unreadable(f"{where}: cannot read its placement")
                    fields["place"] = (x, y, orientation)
                continue
            position += 1
        if fields["use"] in ("POWER", "GROUND"):
            continue
        if len(fields["shapes"]) != 1 or fields["place"] is None:
            raise Unreadable(f"{where}: {len(fields['shapes'])} shapes, placed {fields['place'] is not None}; "
                             "the check takes one placed shape")
        layer, (x0, y0, x1, y1) = fields["shapes"][0]
        x, y, orientation = fields["place"]
        if orientation not in ("N", "W", "S", "E", "FN", "FW", "FS", "FE"):
            raise Unreadable(f"{where}: unknown orientation {orientation}")
        points = [orient(point, orientation) for point in ((x0, y0), (x1, y1))]
        box = [x + min(p[0] for p in points), y + min(p[1] for p in points),
               x + max(p[0] for p in points), y + max(p[1] for p in points)]
        if name in pins:
            raise Unreadable(f"{where}: listed twice")
        pins[name] = {"direction": fields["direction"], "layer": layer, "edge": edge_of(box, die_dbu),
                      "x": Fraction(box[0] + box[2], 2 * dbu), "y": Fraction(box[1] + box[3], 2 * dbu),
                      "shape": (Fraction(box[2] - box[0], dbu), Fraction(box[3] - box[1], dbu))}
    return design.group(1), die, pins


def read(path):
    try:
        if path.endswith(".def"):
            return read_def(path)
        return read_table(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Comparison

def shape_text(shape):
    return f"{um(shape[0])}x{um(shape[1])}"


def east_order(pins):
    east = sorted((pin["y"], name) for name, pin in pins.items() if pin["edge"] == "east")
    return {name: rank for rank, (_, name) in enumerate(east, start=1)}


def compare(die_a, pins_a, die_b, pins_b):
    rows = []
    for name in sorted(set(pins_a) - set(pins_b)):
        pin = pins_a[name]
        rows.append((name, pin["edge"], "vanished", f"{um(pin['x'])} {um(pin['y'])}", "-"))
    for name in sorted(set(pins_b) - set(pins_a)):
        pin = pins_b[name]
        rows.append((name, pin["edge"], "appeared", "-", f"{um(pin['x'])} {um(pin['y'])}"))

    common = sorted(set(pins_a) & set(pins_b))
    for name in common:
        a, b = pins_a[name], pins_b[name]
        edge = a["edge"]
        if a["edge"] != b["edge"]:
            rows.append((name, edge, "edge", a["edge"], b["edge"]))
            continue
        for item in ("direction", "layer"):
            if a[item] != b[item]:
                rows.append((name, edge, item, a[item], b[item]))
        if a["shape"] != b["shape"]:
            rows.append((name, edge, "shape", shape_text(a["shape"]), shape_text(b["shape"])))

        # East pins move with the east edge, so they are measured from it. Every other pin, also
        # one that touches no edge or two, must stay where it is.
        if edge == "east":
            offset_a, offset_b = die_a[2] - a["x"], die_b[2] - b["x"]
            if offset_a != offset_b:
                rows.append((name, edge, "x from east edge", um(offset_a), um(offset_b)))
            if a["y"] != b["y"]:
                rows.append((name, edge, "y", um(a["y"]), um(b["y"])))
        elif (a["x"], a["y"]) != (b["x"], b["y"]):
            rows.append((name, edge, "x y", f"{um(a['x'])} {um(a['y'])}", f"{um(b['x'])} {um(b['y'])}"))

    # Order along the east edge, counted from the south among the pins that both revisions have
    kept = {name: pins_a[name] for name in common if pins_a[name]["edge"] == pins_b[name]["edge"] == "east"}
    order_a = east_order(kept)
    order_b = east_order({name: pins_b[name] for name in kept})
    for name in sorted(order_a, key=order_a.get):
        if order_a[name] != order_b[name]:
            rows.append((name, "east", "order from south", str(order_a[name]), str(order_b[name])))
    return rows


def table(rows):
    header = ("pin", "edge", "item", "revision A", "revision B")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, *rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision_a", help="revision A's pin table (.csv) or DEF")
    parser.add_argument("revision_b", help="revision B's pin table (.csv) or DEF")
    args = parser.parse_args()

    try:
        design_a, die_a, pins_a = read(args.revision_a)
        design_b, die_b, pins_b = read(args.revision_b)
    except Unreadable as error:
        print(f"ERROR check_pins: {error}")
        return 2
    if design_a != design_b:
        print(f"ERROR check_pins: {args.revision_a} holds {design_a} and {args.revision_b} holds {design_b}")
        return 2
    if not pins_a:
        print(f"ERROR check_pins: {args.revision_a} lists no signal pins")
        return 2

    print(f"{design_a}: revision A {args.revision_a}, die {um(die_a[2] - die_a[0])} x {um(die_a[3] - die_a[1])} um; "
          f"revision B {args.revision_b}, die {um(die_b[2] - die_b[0])} x {um(die_b[3] - die_b[1])} um")
    rows = compare(die_a, pins_a, die_b, pins_b)
    if rows:
        print(table(rows))
        print(f"FAIL {design_a}: {len(rows)} pin difference{'' if len(rows) == 1 else 's'}")
        return 1
    counts = {}
    for pin in pins_a.values():
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
    print(f"PASS {design_a}: {len(pins_a)} pins match (" + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
