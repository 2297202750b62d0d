#!/usr/bin/env python3
"""L-shaped abstract: cut the notch out of the abstract's full-box obstructions.

The kit's technology LEF defines no OVERLAP layer, so the notch is shown by the obstructions alone.
"""

import re
import sys


def die_polygon(def_path):
    """Die corners in um from the DEF's DIEAREA."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA (.*?);", text).group(1)
    return [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]


def l_rectangles(points):
    """The L as two rectangles: the full-height west part and the east part below the notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"handoff_lef: the die is not an L: {points}")
    notch_x, notch_y = xs[1], ys[1]
    return [(xs[0], ys[0], notch_x, ys[2]), (notch_x, ys[0], xs[2], notch_y)], (notch_x, notch_y, xs[2], ys[2])


def main():
    lef_path, def_path = sys.argv[1], sys.argv[2]
    points = die_polygon(def_path)
    rectangles, notch = l_rectangles(points)
    width, height = max(x for x, _ in points), max(y for _, y in points)
    full = re.compile(rf"^(\s*)RECT\s+0\s+0\s+{width:g}\s+{height:g}\s*;\s*$")
    lines = []
    cut = 0
    for line in open(lef_path).read().splitlines():
        match = full.match(line)
        if match:
            cut += 1
            for x0, y0, x1, y1 in rectangles:
                lines.append(f"{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
        else:
            lines.append(line)
    if cut == 0:
        sys.exit("handoff_lef: no full-box obstruction found")
    open(lef_path, "w").write("\n".join(lines) + "\n")
    print(f"handoff_lef: {cut} obstructions cut to the L, notch {notch[2] - notch[0]:g} x {notch[3] - notch[1]:g} um")


if __name__ == "__main__":
    main()
