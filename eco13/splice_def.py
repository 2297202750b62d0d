#!/usr/bin/env python3
# Splice rerouted nets into a DEF

import argparse
import re
import sys


def progress(text):
    print(f"splice: {text}", flush=True)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"splice: no {name} section")
    return start, end


def net_entries(lines):
    start, end = section(lines, "NETS")
    entries = {}
    order = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            order.append(line.split()[1])
            entries[order[-1]] = [line]
        elif order:
            entries[order[-1]].append(line)
        else:
            sys.exit(f"splice: unparsed line in NETS: {line.rstrip()}")
    return start, end, order, entries


def pins_of(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser(description="Replace the given nets of a DEF by their entries in a routed DEF.")
parser.add_argument("def_file", help="DEF with the edited connections")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="list of the nets to take from the routed DEF")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = open(arguments.def_file).readlines()
routed = open(arguments.routed).readlines()
names = [line.strip() for line in open(arguments.nets) if line.strip()]

# New wiring may only use the vias that the layout already defines
vias = lines[slice(*section(lines, "VIAS"))]
routed_vias = routed[slice(*section(routed, "VIAS"))]
if vias != routed_vias:
    sys.exit("splice: the routing session defined vias of its own")

start, end, order, entries = net_entries(lines)
_, _, _, routed_entries = net_entries(routed)
for name in names:
    if name not in entries or name not in routed_entries:
        sys.exit(f"splice: net {name} is missing from {'the routed DEF' if name in entries else arguments.def_file}")
    if pins_of(entries[name]) != pins_of(routed_entries[name]):
        sys.exit(f"splice: net {name} has other pins in the routed DEF")
    if "+ ROUTED" not in "".join(routed_entries[name]):
        sys.exit(f"splice: net {name} has no wiring in the routed DEF")
    entries[name] = routed_entries[name]
    progress(f"{name}: {sum(line.count('NEW') for line in entries[name]) + 1} wires and vias")

output = lines[:start + 1] + [line for name in order for line in entries[name]] + lines[end:]
open(arguments.out, "w").writelines(output)
progress(f"{len(names)} nets spliced into {arguments.out}")
