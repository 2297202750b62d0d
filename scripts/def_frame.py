#!/usr/bin/env python3
# Frame of a layout

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a DEF's outline, rows, tracks, cells and pins without its nets, and "
                                 "without the cells of the masters named.")
parser.add_argument("source")
parser.add_argument("--out", required=True)
parser.add_argument("--drop-master", action="append", default=[], help="leave out the cells of this master")
arguments = parser.parse_args()

# Drop the special nets, the nets and the named masters' cells, keep every other line as it is
kept = []
counts = {"DIEAREA": 0, "ROW": 0, "COMPONENTS": 0, "PINS": 0, "END DESIGN": 0}
dropped_cells = 0
cells = 0
section = None
components_line = None
for line in open(arguments.source):
    if section in ("SPECIALNETS", "NETS"):
        if line.startswith("END " + section):
            section = None
        continue
    if line.startswith("SPECIALNETS ") or line.startswith("NETS "):
        section = line.split()[0]
        continue
    if line.startswith("COMPONENTS "):
        section = "COMPONENTS"
        components_line = len(kept)
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("- "):
        master = line.split()[2]
        if master in arguments.drop_master:
            dropped_cells += 1
            continue
        cells += 1
    for key in counts:
        if line.startswith(key + " ") or line.rstrip() == key:
            counts[key] += 1
    kept.append(line)

if section:
    sys.exit(f"def frame: {arguments.source} ends inside its {section} section")
missing = [key for key, count in counts.items() if count == 0]
if missing:
    sys.exit(f"def frame: {arguments.source} has no {', '.join(missing)}")
if arguments.drop_master and dropped_cells == 0:
    sys.exit(f"def frame: {arguments.source} has no cell of {', '.join(arguments.drop_master)}")
kept[components_line] = re.sub(r"\d+", str(cells), kept[components_line], count=1)

with open(arguments.out, "w") as output:
    output.write("".join(kept))
print(f"def frame: {arguments.out} with the outline, {counts['ROW']} rows, {cells} cells and the pins of "
      f"{arguments.source}, {dropped_cells} cells of {', '.join(arguments.drop_master) or 'no master'} left out")
