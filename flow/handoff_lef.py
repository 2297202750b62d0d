#!/usr/bin/env python3
"""L-shaped abstract: obstructions over the L on the signal layers, supply pins on the chip's layers.

The kit's technology LEF defines no OVERLAP layer, so the notch is shown by the obstructions alone.
"""

import argparse
import re
import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_def(def_path, supply_layers):
    """Die corners in um, and the stripes of each special net on the supply layers."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [(x / units, y / units) for x, y in zip(values[0::2], values[1::2])]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                elif "STRIPE" in words:
                    start = next(index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED"))
                    layer, width = words[start + 1], int(words[start + 2])
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if layer in supply_layers and width > 0 and len(points) == 2:
                        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                        across = width / 2 if x0 == x1 else 0
                        along = width / 2 if y0 == y1 else 0
                        rect = (min(x0, x1) - across, min(y0, y1) - along, max(x0, x1) + across, max(y0, y1) + along)
                        straps.setdefault(net, []).append((layer, tuple(value / units for value in rect)))
    if units is None or die is None:
        sys.exit(f"handoff_lef: {def_path} has no units or die area")
    return die, straps


def l_rectangles(points):
    """The L as two rectangles (the full-height west part and the east part below the notch), and the notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"handoff_lef: the die is not an L: {points}")
    notch_x, notch_y = xs[1], ys[1]
    return [(xs[0], ys[0], notch_x, ys[2]), (notch_x, ys[0], xs[2], notch_y)], (notch_x, notch_y, xs[2], ys[2])


def subtract(rects, cut):
    """Rectangles minus one rectangle."""
    left = []
    cx0, cy0, cx1, cy1 = cut
    for x0, y0, x1, y1 in rects:
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            left.append((x0, y0, x1, y1))
            continue
        if y0 < cy0:
            left.append((x0, y0, x1, cy0))
        if cy1 < y1:
            left.append((x0, cy1, x1, y1))
        if x0 < cx0:
            left.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
        if cx1 < x1:
            left.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
    return left


def notch_channel(rect, notch):
    """The strip between a pin and the notch edge that it faces, one pin width wider on each side, or None."""
    notch_x, notch_y, notch_x1, notch_y1 = notch
    x0, y0, x1, y1 = rect
    reach = 1.0
    if notch_x - reach <= x1 < notch_x and notch_y <= y0 and y1 <= notch_y1:
        width = y1 - y0
        return (x1, y0 - width, notch_x, y1 + width)
    if notch_y - reach <= y1 < notch_y and notch_x <= x0 and x1 <= notch_x1:
        width = x1 - x0
        return (x0 - width, y1, x1 + width, notch_y)
    return None


def supply_pins_last(lines, supplies):
    """Puts the supply pins' blocks after the signal pins, in their own order, as the flow's databases have them."""
    blocks = []
    head = []
    tail = []
    block = None
    for line in lines:
        words = line.split()
        if block is None and words[:1] == ["PIN"]:
            block = [line]
            name = words[1]
        elif block is not None:
            block.append(line)
            if words == ["END", name]:
                blocks.append((name, block))
                block = None
        elif blocks:
            tail.append(line)
        else:
            head.append(line)
    if block is not None or any(line.split()[:1] == ["PIN"] for line in tail):
        sys.exit("handoff_lef: the pins of the abstract are not one run of PIN blocks")
    ordered = [block for name, block in blocks if name not in supplies] + \
              [block for name, block in blocks if name in supplies]
    return head + [line for block in ordered for line in block] + tail


def main():
    parser = argparse.ArgumentParser(description="Cut the abstract to the L and give it the supply straps as pins.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("top_signal_layer", help="highest signal layer; the layers above it carry the chip's grid")
    arguments = parser.parse_args()

    lines = open(arguments.lef).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("handoff_lef: the abstract has no obstructions")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = [line.split()[1] for line in lines[start:end] if line.split()[0] == "LAYER"]
    if arguments.top_signal_layer not in layers:
        sys.exit(f"handoff_lef: no obstruction on {arguments.top_signal_layer}")
    kept = layers[:layers.index(arguments.top_signal_layer) + 1]
    supply_layers = [layer for layer in layers[len(kept):] if re.fullmatch(r"M\d+", layer)]

    die, straps = read_def(arguments.def_file, supply_layers)
    rectangles, notch = l_rectangles(die)

    # Find the pins on the notch's edges and open the obstruction towards the notch
    channels = {}
    pin = None
    layer = None
    for line in lines[:start]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1] if words[1] not in straps else None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            channel = notch_channel(tuple(float(word) for word in words[1:5]), notch)
            if channel is not None:
                channels.setdefault(layer, []).append(channel)

    # Rewrite the supply pins' ports with their straps on the supply layers
    output = []
    supply = None
    skipping = False
    for line in lines[:start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = words[1] if words[1] in straps else None
        if supply is not None and words[:1] == ["PORT"]:
            output.append(line)
            indent = line[:len(line) - len(line.lstrip())]
            for supply_layer in supply_layers:
                shapes = sorted(rect for strap_layer, rect in straps[supply] if strap_layer == supply_layer)
                if shapes:
                    output.append(f"{indent}  LAYER {supply_layer} ;")
                    output += [f"{indent}    RECT  {' '.join(number(value) for value in rect)} ;" for rect in shapes]
            skipping = True
            continue
        if skipping and words[:1] == ["END"]:
            skipping = False
        if not skipping:
            output.append(line)
    missing = [net for net in straps if not any(line.split()[:2] == ["PIN", net] for line in lines[:start])]
    if missing or not straps:
        sys.exit(f"handoff_lef: supply nets without a pin: {missing or 'no straps found'}")
    output = supply_pins_last(output, straps)

    # Cover the L on every layer up to the top signal layer
    output.append(lines[start])
    for obstruction_layer in kept:
        rects = list(rectangles)
        for channel in channels.get(obstruction_layer, []):
            rects = subtract(rects, channel)
        output.append(f"    LAYER {obstruction_layer} ;")
        output += [f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in rects]
    output += lines[end:]

    open(arguments.lef, "w").write("\n".join(output) + "\n")
    notch_pins = sum(len(found) for found in channels.values())
    strap_count = ", ".join(f"{net} {len(shapes)}" for net, shapes in sorted(straps.items()))
    print(f"handoff_lef: obstructions on {kept[0]} to {kept[-1]} cut to the L, notch "
          f"{number(notch[2] - notch[0])} x {number(notch[3] - notch[1])} um, {notch_pins} notch pins opened, "
          f"supply straps on {' and '.join(supply_layers)} ({strap_count})")


if __name__ == "__main__":
    main()
