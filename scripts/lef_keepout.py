#!/usr/bin/env python3
"""The monitor's keep-out in the top's abstract LEF: cut it out of the obstructions, or check the hole."""

import argparse
import re
import sys

METALS = [f"M{n}" for n in range(1, 8)]


def read_macro(text, name):
    """The macro's size, and its OBS and pin rectangles by layer, each with its line number."""
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"MACRO {name} has no SIZE")
    shapes = {"OBS": {}, "PIN": {}}
    section = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "PIN"
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            values = [float(word) for word in words[1:5]]
            shapes[section].setdefault(layer, []).append(values)
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise ValueError(f"MACRO {name} has a {words[0]} shape, which this script does not read")
    return (float(size.group(1)), float(size.group(2))), shapes


def minus(rect, box):
    """The parts of rect outside box, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    parts = []
    if by0 > y0:
        parts.append([x0, y0, x1, by0])
    if by1 < y1:
        parts.append([x0, by1, x1, y1])
    if bx0 > x0:
        parts.append([x0, max(y0, by0), bx0, min(y1, by1)])
    if bx1 < x1:
        parts.append([bx1, max(y0, by0), x1, min(y1, by1)])
    return parts


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def uncovered(outline, rects):
    """Area of outline that no rectangle covers, on the grid of their edges."""
    xs = sorted({outline[0], outline[2], *[v for r in rects for v in (r[0], r[2]) if outline[0] < v < outline[2]]})
    ys = sorted({outline[1], outline[3], *[v for r in rects for v in (r[1], r[3]) if outline[1] < v < outline[3]]})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (right - left) * (top - bottom)
    return area


def cut(text, name, box):
    """Replace each OBS rectangle that meets the box by its parts outside it, on every layer, since the
    keep-out holds no cell, implant or wire of the block."""
    start = text.index(f"MACRO {name}")
    end = text.index(f"END {name}", start)
    found = re.compile(r"^\s*OBS\s*$", re.M).search(text, start, end)
    if not found:
        raise ValueError(f"MACRO {name} has no OBS")
    obs = found.start()
    layer = None
    lines = []
    cuts = 0
    for line in text[obs:end].split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["RECT"] and layer:
            rect = [float(word) for word in words[1:5]]
            parts = minus(rect, box)
            if parts != [rect]:
                cuts += 1
                indent = line[:len(line) - len(line.lstrip())]
                lines += [f"{indent}RECT {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;" for p in parts]
                continue
        lines.append(line)
    if not cuts:
        raise ValueError("no OBS rectangle meets the keep-out")
    return text[:obs] + "\n".join(lines) + text[end:], cuts


def check(size, shapes, box):
    """Failures: a shape of any layer in the keep-out, or a hole on M1 to M7 that is not exactly the keep-out."""
    failures = []
    outline = [0.0, 0.0, size[0], size[1]]
    if not (0 <= box[0] < box[2] <= size[0] and 0 <= box[1] < box[3] <= size[1]):
        failures.append(f"the keep-out lies outside the {size[0]} x {size[1]} um outline")
        return failures
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    for section in ("OBS", "PIN"):
        for layer, rects in shapes[section].items():
            inside = [r for r in rects if overlap(r, box) > 1e-6]
            if inside:
                failures.append(f"{len(inside)} {section} rectangles on {layer} reach into the keep-out")
    for layer in METALS:
        rects = shapes["OBS"].get(layer, []) + shapes["PIN"].get(layer, [])
        if not rects:
            failures.append(f"no obstruction on {layer}")
            continue
        hole = uncovered(outline, rects)
        if abs(hole - box_area) > 1e-3:
            failures.append(f"{layer} leaves {hole:.3f} um2 of the outline free, not the keep-out's {box_area:.3f} um2")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["cut", "check"])
    parser.add_argument("lef")
    parser.add_argument("--out", help="the abstract with the hole (cut)")
    parser.add_argument("--macro", default="rob")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the keep-out in um")
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as handle:
            text = handle.read()
        if arguments.action == "cut":
            if not arguments.out:
                parser.error("cut needs --out")
            text, cuts = cut(text, arguments.macro, arguments.box)
            with open(arguments.out, "w") as handle:
                handle.write(text)
            print(f"lef-keepout: {cuts} obstructions cut round the keep-out in {arguments.out}")
            return 0
        size, shapes = read_macro(text, arguments.macro)
    except (OSError, ValueError) as error:
        print(f"lef-keepout: cannot read {arguments.lef}: {error} FAIL")
        return 2

    failures = check(size, shapes, arguments.box)
    box = ", ".join(f"{value:.3f}" for value in arguments.box)
    for failure in failures:
        print(f"MISS: {failure}")
    verdict = "MISS" if failures else "PASS"
    print(f"lef-keepout: hole ({box}) on M1 to M7 in {arguments.lef} {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
