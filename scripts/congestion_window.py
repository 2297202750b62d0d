#!/usr/bin/env python3
# Routing usage of a window of the congestion map

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Summarize the routing usage of the gcells inside a window.")
parser.add_argument("map", help="gcell usage as the viewer's heat map writes it")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
parser.add_argument("--name", default="window")
arguments = parser.parse_args()

x0, y0, x1, y1 = arguments.window
usage = []
inside = []
for row in csv.DictReader(open(arguments.map)):
    box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
    value = float(row["value (%)"])
    usage.append(value)
    if box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1:
        inside.append(value)
if not usage or not inside:
    sys.exit(f"congestion: {arguments.map} has {len(usage)} gcells, {len(inside)} inside the window")
over = sum(1 for value in usage if value > 100.0)
print(f"congestion: {arguments.name}: {len(inside)} gcells in x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um, "
      f"usage at most {max(inside):.0f}%, mean {sum(inside) / len(inside):.0f}%; "
      f"{over} of {len(usage)} gcells of the block over capacity")
