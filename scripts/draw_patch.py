#!/usr/bin/env python3
# Picture of the patched nets

import argparse
import re
import sys

COLOURS = {"M1": "#1f77b4", "M2": "#d62728", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd"}


def progress(text):
    print(f"draw patch: {text}", flush=True)


parser = argparse.ArgumentParser(description="Draw the cells around the patched nets and the nets' wiring as SVG.")
parser.add_argument("def_file")
parser.add_argument("--nets", required=True, help="list of the patched nets")
parser.add_argument("--lef", action="append", default=[], help="cell LEF with the cells' sizes")
parser.add_argument("--margin", type=float, default=4.0, help="um around the nets")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
names = {line.strip() for line in open(arguments.nets) if line.strip()}

# Collect the nets' wires and the cells on their pins
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
wires = []
pinned = set()
for entry in re.split(r"\n\s*- ", nets)[1:]:
    name = entry.split()[0]
    if name not in names:
        continue
    head = re.split(r"\+ ROUTED", entry)[0]
    pinned |= {instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    for statement in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
        layer, x1, y1, x2, y2 = statement
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        wires.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
if not wires:
    sys.exit("draw patch: none of the nets has wiring")
x_low = min(min(w[1], w[3]) for w in wires) - arguments.margin
x_high = max(max(w[1], w[3]) for w in wires) + arguments.margin
y_low = min(min(w[2], w[4]) for w in wires) - arguments.margin
y_high = max(max(w[2], w[4]) for w in wires) + arguments.margin

# Draw the cells in the window, the cells on the nets darker and spare cells in yellow, then the wires
scale = 1600 / (x_high - x_low)
height = (y_high - y_low) * scale
shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="1600" height="{height:.0f}">',
          '<rect width="100%" height="100%" fill="white"/>']
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cells = 0
for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     components):
    x, y = int(x) / units, int(y) / units
    width, tall = sizes.get(master, (0.0, 0.0))
    if x + width < x_low or x > x_high or y + tall < y_low or y > y_high or width == 0.0:
        continue
    fill = "#f2c500" if name.startswith("spare_") else "#9a9a9a" if name in pinned else "#e4e4e4"
    shapes.append(f'<rect x="{(x - x_low) * scale:.1f}" y="{(y_high - y - tall) * scale:.1f}" '
                  f'width="{width * scale:.1f}" height="{tall * scale:.1f}" fill="{fill}" stroke="#c0c0c0"/>')
    cells += 1
half = 0.15 * scale
for layer, x1, y1, x2, y2 in wires:
    left, right = (min(x1, x2) - x_low) * scale - half, (max(x1, x2) - x_low) * scale + half
    top, bottom = (y_high - max(y1, y2)) * scale - half, (y_high - min(y1, y2)) * scale + half
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{right - left:.1f}" height="{bottom - top:.1f}" '
                  f'fill="{COLOURS.get(layer, "black")}"/>')
shapes.append("</svg>")
open(arguments.out, "w").write("\n".join(shapes) + "\n")
progress(f"{len(wires)} wires of {len(names)} nets and {cells} cells in a window of {x_high - x_low:.1f} x "
         f"{y_high - y_low:.1f} um, written to {arguments.out}")
