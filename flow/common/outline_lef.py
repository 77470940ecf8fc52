#!/usr/bin/env python3
# ---------------------------------------------------------------
# outline_lef.py : abstract obstructions cut to a rectilinear outline
# ---------------------------------------------------------------
"""Usage: outline_lef.py LEF "X0 Y0 X1 Y1 ..." FREE_LAYER...

Rewrites the OBS section of LEF in place. The abstract writer covers the
bounding box on every occupied layer, which would close the notch of an L
to the neighbouring block. The outline's points are the die polygon in um."""

import re
import sys

GAP_LIMIT = 1.0


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def bands(polygon):
    """Rectangles that tile the polygon, one row of them between each pair of
    neighbouring vertex heights."""
    heights = sorted({y for _, y in polygon})
    columns = sorted({x for x, _ in polygon})
    pieces = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        start = None
        for left, right in zip(columns, columns[1:]):
            covered = inside(polygon, (left + right) / 2, middle)
            if covered and start is None:
                start = left
            if not covered and start is not None:
                pieces.append((start, bottom, left, top))
                start = None
        if start is not None:
            pieces.append((start, bottom, columns[-1], top))
    return pieces


def subtract(box, hole):
    x0, y0, x1, y1 = box
    h0, h1, h2, h3 = hole
    if h0 >= x1 or h2 <= x0 or h1 >= y1 or h3 <= y0:
        return [box]
    h0, h1, h2, h3 = max(h0, x0), max(h1, y0), min(h2, x1), min(h3, y1)
    parts = [(x0, y0, x1, h1), (x0, h3, x1, y1), (x0, h1, h0, h3), (h2, h1, x1, h3)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def corridors(polygon, pins):
    """For a pin that stands back from the outline, the strip of its own
    width between it and the edge, so that a wire from outside can reach it."""
    found = []
    for layer, (x0, y0, x1, y1) in pins:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
            if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
                if 0 < ax - x1 <= GAP_LIMIT and not inside(polygon, ax + 0.01, middle_y):
                    found.append((layer, (x1, y0, ax, y1)))
                if 0 < x0 - ax <= GAP_LIMIT and not inside(polygon, ax - 0.01, middle_y):
                    found.append((layer, (ax, y0, x0, y1)))
            if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
                if 0 < ay - y1 <= GAP_LIMIT and not inside(polygon, middle_x, ay + 0.01):
                    found.append((layer, (x0, y1, x1, ay)))
                if 0 < y0 - ay <= GAP_LIMIT and not inside(polygon, middle_x, ay - 0.01):
                    found.append((layer, (x0, ay, x1, y0)))
    return found


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def main():
    path, points = sys.argv[1], [float(value) for value in sys.argv[2].split()]
    free_layers = set(sys.argv[3:])
    polygon = list(zip(points[0::2], points[1::2]))
    text = open(path).read()

    # Signal pin shapes
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((layer, tuple(float(value) for value in words[1:5])))

    # Obstructed layers
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    holes = corridors(polygon, pins)

    lines = ["  OBS"]
    for layer in layers:
        if layer in free_layers:
            continue
        pieces = bands(polygon)
        for hole_layer, hole in holes:
            if hole_layer == layer:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
        lines.append("    LAYER %s ;" % layer)
        lines += ["     RECT  %s ;" % " ".join(number(value) for value in piece) for piece in pieces]
    lines.append("    LAYER OVERLAP ;")
    lines.append("     POLYGON  %s ;" % " ".join(number(value) for value in points))
    lines.append("  END")

    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    with open(path, "w") as lef:
        lef.write(text)
    print("outline_lef: %d obstructed layers, %d pin corridors, %s left free"
          % (len([layer for layer in layers if layer not in free_layers]), len(holes),
             " ".join(sorted(free_layers & set(layers))) or "no layer"))


if __name__ == "__main__":
    main()
