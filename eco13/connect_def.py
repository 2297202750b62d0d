#!/usr/bin/env python3
# Wiring edits on a routed DEF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from edits import read_edits  # noqa: E402


def progress(text):
    print(f"connect: {text}", flush=True)


def split_nets(lines):
    """Returns the lines before the NETS section, its entries as lists of lines, and the lines after it."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("connect: the DEF has no NETS section")
    entries = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            sys.exit(f"connect: unparsed line in NETS: {line.rstrip()}")
    return lines[:start], entries, lines[end:]


def entry_name(entry):
    return entry[0].split()[1]


def connections(entry):
    """The net's pins, the text of its properties ahead of any wiring, and whether it has wiring."""
    text = " ".join(line.strip() for line in entry)
    if not text.endswith(";"):
        sys.exit(f"connect: net {entry_name(entry)} does not end with ';'")
    head = text[:-1]
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", head)
    if routed:
        head = head[:routed.start()]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    properties = re.sub(r"^-\s+\S+\s*(\(\s*\S+\s+\S+\s*\)\s*)*", "", head).strip()
    return pins, properties, routed is not None


def write_entry(name, pins, properties, statements):
    lines = [f"    - {name}"]
    for instance, pin in pins:
        piece = f" ( {instance} {pin} )"
        if len(lines[-1]) + len(piece) > 120:
            lines.append("     ")
        lines[-1] += piece
    if properties:
        lines[-1] += f" {properties}"
    for number, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {statement}")
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


# Pin shapes of the cells, from their LEF

def read_pin_shapes(paths):
    """Rectangles of every pin with their layers, in um, and the size of every macro."""
    shapes = {}
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer.startswith("M"):
                shapes.setdefault((macro, pin), []).append((layer, *(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return shapes, sizes


def placed_rectangles(rectangles, size, origin, orientation, units):
    """Rectangles of a pin in DEF units, for the instance's placement and row orientation."""
    width, height = size
    placed = []
    for layer, x1, y1, x2, y2 in rectangles:
        if orientation in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orientation in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        if orientation not in ("N", "FN", "FS", "S"):
            sys.exit(f"connect: orientation {orientation} is not handled")
        placed.append((layer, origin[0] + round(x1 * units), origin[1] + round(y1 * units),
                       origin[0] + round(x2 * units), origin[1] + round(y2 * units)))
    return placed


# Wiring of a net as elements: wires, vias and patches

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def route_statements(entry):
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    routed = re.search(r"\+ ROUTED\b", text)
    if not routed:
        return []
    statements = re.split(r"\s+NEW\s+", text[routed.end():].strip())
    return [statement.strip() for statement in statements]


def element(statement):
    """Reads one statement of a net's wiring: a wire, a via or a patch."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    index = 1
    while index < len(words) and words[index] == "(":
        x, y = words[index + 1], words[index + 2]
        if words[index + 3] != ")":
            sys.exit(f"connect: unparsed point in '{statement}'")
        last = points[-1] if points else None
        points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        index += 4
    rest = words[index:]
    if len(points) == 2 and not rest:
        return ("wire", layer, points)
    if len(points) == 1 and len(rest) == 1 and VIA_LAYERS.match(rest[0]):
        low, high = VIA_LAYERS.match(rest[0]).groups()
        return ("via", (f"M{low}", f"M{high}"), points)
    if len(points) == 1 and rest and rest[0] == "RECT":
        return ("patch", layer, points)
    sys.exit(f"connect: unparsed wiring statement '{statement}'")


def on_wire(point, wire):
    (x1, y1), (x2, y2) = wire
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def touches(first, second):
    kind_a, layers_a, points_a = first
    kind_b, layers_b, points_b = second
    shared = ({layers_a} if kind_a != "via" else set(layers_a)) & ({layers_b} if kind_b != "via" else set(layers_b))
    if not shared:
        return False
    if kind_a == "wire" and kind_b == "wire":
        return any(on_wire(point, points_b) for point in points_a) or any(on_wire(point, points_a) for point in points_b)
    if kind_a == "wire":
        return on_wire(points_b[0], points_a)
    if kind_b == "wire":
        return on_wire(points_a[0], points_b)
    return points_a[0] == points_b[0]


def attached(layer, point, others, pins):
    if any(touches(("via", (layer, layer), [point]), other) for other in others):
        return True
    return any(pin_layer == layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
               for pin_layer, x1, y1, x2, y2 in pins)


def dangling(elements, alive, pins):
    """Elements whose wiring leads nowhere: a via without metal or pin on one side, a wire with a free end."""
    loose = []
    for number in alive:
        kind, layers, points = elements[number]
        others = [elements[other] for other in alive if other != number and elements[other][0] != "patch"]
        if kind == "via":
            ends = [(side, points[0]) for side in layers]
        elif kind == "wire":
            ends = [(layers, point) for point in points]
        else:
            ends = [(layers, points[0])]
        if not all(attached(layer, point, others, pins) for layer, point in ends):
            loose.append(number)
    return loose


def trim(name, statements, kept_pins, removed_pins):
    """Drops the wiring that led only to the removed pins, and checks that nothing else hangs loose."""
    elements = [element(statement) for statement in statements]
    everything = [rectangle for rectangles in kept_pins + removed_pins for rectangle in rectangles]
    alive = list(range(len(elements)))
    loose = dangling(elements, alive, everything)
    if loose:
        sys.exit(f"connect: the wiring of {name} does not read as a tree on its pins: {statements[loose[0]]}")
    remaining = [rectangle for rectangles in kept_pins for rectangle in rectangles]
    while True:
        loose = dangling(elements, alive, remaining)
        if not loose:
            break
        alive = [number for number in alive if number not in loose]
    return [statements[number] for number in alive], len(elements) - len(alive)


parser = argparse.ArgumentParser(description="Move instance pins between nets of a routed DEF. A net that only loses "
                                 "pins keeps its wiring less the branches to those pins; a net that gains a pin loses "
                                 "its wiring, to be routed again.")
parser.add_argument("def_file")
parser.add_argument("--edits", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell LEF with the pins' shapes")
parser.add_argument("--reroute-layers", default="M1,M2,M3,M4", help="layers that a rerouted net's old wiring may use")
parser.add_argument("--out", required=True)
parser.add_argument("--rerouted", required=True, help="list of the nets to route again")
parser.add_argument("--trimmed", required=True, help="list of the nets whose wiring lost branches")
arguments = parser.parse_args()

lines = open(arguments.def_file).readlines()
before, entries, after = split_nets(lines)
edits = read_edits(arguments.edits, "connect")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(before), re.M).group(1))
progress(f"{len(entries)} nets read, {len(edits)} edits")

# Read the placement of every component
placement = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
inside = False
for line in lines:
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = component.match(line)
        if match:
            name, master, x, y, orientation = match.groups()
            placement[name] = (master, (int(x), int(y)), orientation)
shapes, sizes = read_pin_shapes(arguments.lef)


def pin_rectangles(instance, pin):
    master, origin, orientation = placement[instance]
    if (master, pin) not in shapes:
        sys.exit(f"connect: no M1 shape of pin {pin} of {master} in the LEF files")
    return placed_rectangles(shapes[(master, pin)], sizes[master], origin, orientation, units)


# Index every pin's net, then move the edited pins
index = {entry_name(entry): position for position, entry in enumerate(entries)}
members = {}
for entry in entries:
    pins, properties, _ = connections(entry)
    members[entry_name(entry)] = (pins, properties)
pin_net = {(instance, pin): name for name, (pins, _) in members.items() for instance, pin in pins}
lost = {}
gained = set()
for instance, pin, net, _ in edits:
    if instance not in placement:
        sys.exit(f"connect: no placed component {instance}")
    old = pin_net.get((instance, pin))
    if old == net:
        sys.exit(f"connect: {instance}/{pin} is on {net} already")
    if old is not None:
        pins, properties = members[old]
        members[old] = ([p for p in pins if p != (instance, pin)], properties)
        lost.setdefault(old, []).append((instance, pin))
    if net not in members:
        members[net] = ([], "+ USE SIGNAL")
        progress(f"new net {net}")
    pins, properties = members[net]
    members[net] = (pins + [(instance, pin)], properties)
    pin_net[(instance, pin)] = net
    gained.add(net)
    progress(f"{instance}/{pin}: {old or 'no net'} -> {net}")

# Route again the nets that gain a pin, and trim those that only lose some
rerouted = sorted(gained)
trimmed = sorted(set(lost) - gained)
allowed = set(arguments.reroute_layers.split(","))
wiring = {}
for name in rerouted:
    if name in index:
        statements = route_statements(entries[index[name]])
        layers = {element(statement)[1] for statement in statements if element(statement)[0] != "via"}
        layers |= {layer for statement in statements if element(statement)[0] == "via" for layer in element(statement)[1]}
        if not layers <= allowed:
            sys.exit(f"connect: {name} gains a pin but has wiring on {', '.join(sorted(layers - allowed))}, which "
                     f"routing it again would change")
    wiring[name] = []
for name in trimmed:
    pins, _ = members[name]
    if not pins:
        sys.exit(f"connect: net {name} would have no pins left")
    kept = [pin_rectangles(instance, pin) for instance, pin in pins]
    removed = [pin_rectangles(instance, pin) for instance, pin in lost[name]]
    old_statements = route_statements(entries[index[name]])
    statements, dropped = trim(name, old_statements, kept, removed)
    layers = set()
    for statement in set(old_statements) - set(statements):
        kind, element_layers, _ = element(statement)
        layers |= set(element_layers) if kind == "via" else {element_layers}
    if not layers <= allowed:
        sys.exit(f"connect: trimming {name} would change wiring on {', '.join(sorted(layers - allowed))}")
    wiring[name] = statements
    progress(f"{name}: {dropped} of its {dropped + len(statements)} wires and vias led only to "
             f"{', '.join(f'{instance}/{pin}' for instance, pin in lost[name])}")

# Write the edited nets, every other net as it was
new_names = [name for name in rerouted if name not in index]
output = list(before)
output.append(f"NETS {len(entries) + len(new_names)} ;\n")
for entry in entries:
    name = entry_name(entry)
    if name in wiring:
        pins, properties = members[name]
        output.extend(write_entry(name, pins, properties, wiring[name]))
    else:
        output.extend(entry)
for name in new_names:
    pins, properties = members[name]
    output.extend(write_entry(name, pins, properties, []))
output.extend(after)
open(arguments.out, "w").writelines(output)
with open(arguments.rerouted, "w") as listing:
    listing.write("".join(f"{name}\n" for name in rerouted))
with open(arguments.trimmed, "w") as listing:
    listing.write("".join(f"{name}\n" for name in trimmed))
progress(f"{len(rerouted)} nets to route again ({len(new_names)} new) and {len(trimmed)} trimmed, written to "
         f"{arguments.out}")
