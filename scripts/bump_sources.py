#!/usr/bin/env python3
"""Feed points of the chip's bumps on the block's M9 straps, for the sign-off drop analysis.

Each rail has 16 um bumps on a 50 um grid inside the L, the VSS grid offset by half a pitch from the VDD grid
(the block specification's "Floorplan"). A bump feeds every M9 strap of its net that lies under it across the strap's
whole width, at the bump's centre along the strap. Sign-off feeds a square as wide as the strap there, so a strap
that the bump only partly covered would be fed beyond the bump. The output is the [power] sources table of the
sign-off configuration.
"""

import re
import sys

PITCH = 50.0
SIZE = 16.0
SHIFT = {"VDD": 0.25, "VSS": 0.75}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = [tuple(int(v) / units for v in m) for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    if rows:
        core = (min(x for x, _ in rows), min(y for _, y in rows))
    area = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", re.search(r"DIEAREA (.*?);", text).group(1))]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net_text in re.split(r"\n\s*- ", special)[1:]:
        net = net_text.split()[0]
        for width, x0, y0, x1, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net_text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net, []).append(tuple(int(v) / units for v in (width, x0, y0, x1, y1)))
    return area, core, straps


def main():
    area, core, straps = read_def(sys.argv[1])
    xs = sorted({x for x, _ in area})
    ys = sorted({y for _, y in area})
    notch_x, notch_y = xs[1], ys[1]
    x0, y0 = core
    x1, y1 = xs[-1], ys[-1]
    print("# Bumps of the chip on the M9 straps, written by scripts/bump_sources.py from the routed DEF")
    for net in ("VDD", "VSS"):
        points = []
        x = x0 + SHIFT[net] * PITCH
        while x < x1:
            y = y0 + SHIFT[net] * PITCH
            while y < y1:
                if x < notch_x or y < notch_y:
                    for width, sx0, sy0, sx1, sy1 in straps.get(net, []):
                        reach = SIZE / 2 - width / 2 + 0.001
                        if sx0 == sx1 and abs(sx0 - x) <= reach and min(sy0, sy1) <= y <= max(sy0, sy1):
                            points.append((sx0, y))
                        elif sy0 == sy1 and abs(sy0 - y) <= reach and min(sx0, sx1) <= x <= max(sx0, sx1):
                            points.append((x, sy0))
                y += PITCH
            x += PITCH
        if not points:
            sys.exit(f"bump_sources: no M9 strap of {net} under any bump")
        rows = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
