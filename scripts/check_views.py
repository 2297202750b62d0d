#!/usr/bin/env python3
# Check of the hand-off views as integration reads them

import argparse
import os
import sys
import tomllib

from view_files import (Netlist, ViewError, flow_setting, interpolate, l_shape, polygon, read_cells, read_def_straps,
                        read_lef, read_liberty, read_sdc)
from scan_definition import clock_port, scan_pins, trace_chain

# Interface specification, section Ports: the outside share of each port group's period, counted from the mean
# clock arrival at the block's registers, and the load on every output
BUDGETS = [
    ("pixel", ("s_axis_",), "core_clk", 355.0),
    ("stream", ("m_axis_",), "core_clk", 315.0),
    ("APB", ("apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready",
             "apb_pslverr"), "apb_clk", 2500.0),
]
OUTPUT_LOAD_FF = 4.0

# Transitions at which the arcs are read: the clock slew limit of sign-off is 60 ps, and a BUFx4 drives a pin
# far faster
TRANSITION_PS = 80.0

# Block specification, section Floorplan: the edge of each port group
EDGES = [
    ("west", ("s_axis_",)),
    ("notch", ("m_axis_",)),
    ("south", ("apb_", "core_clk", "core_rst_n", "scan_")),
]

# Block specification, section Clocks, resets and test: eight chains, 0 to 6 on core_clk and 7 on apb_clk,
# shifting at 100 MHz
CHAIN_CLOCKS = {index: "core_clk" for index in range(7)} | {7: "apb_clk"}
SHIFT_PERIOD_NS = 10.0

TOLERANCE = 0.0005

results = []


def report(item, passed, figure):
    results.append(passed)
    print(f"views: {item:<12} {'PASS' if passed else 'FAIL'}  {figure}")


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def touches(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) >= -TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) >= -TOLERANCE


def subtract(rects, cut):
    left = []
    for x0, y0, x1, y1 in rects:
        if not overlap((x0, y0, x1, y1), cut):
            left.append((x0, y0, x1, y1))
            continue
        if y0 < cut[1]:
            left.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            left.append((x0, cut[3], x1, y1))
        if x0 < cut[0]:
            left.append((x0, max(y0, cut[1]), cut[0], min(y1, cut[3])))
        if cut[2] < x1:
            left.append((cut[2], max(y0, cut[1]), x1, min(y1, cut[3])))
    return left


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def pin_side(rect, box, notch):
    """The edge that a pin shape lies on: west, east, south, north, notch west or notch south, or None."""
    x0, y0, x1, y1 = rect
    notch_x, notch_y, _, _ = notch
    if abs(x0 - box[0]) < TOLERANCE:
        return "west"
    if abs(y0 - box[1]) < TOLERANCE:
        return "south"
    if abs(x1 - box[2]) < TOLERANCE:
        return "east"
    if abs(y1 - box[3]) < TOLERANCE:
        return "north"
    if notch_x - 1.0 <= x1 <= notch_x + TOLERANCE and y0 >= notch_y - TOLERANCE:
        return "notch west"
    if notch_y - 1.0 <= y1 <= notch_y + TOLERANCE and x0 >= notch_x - TOLERANCE:
        return "notch south"
    return None


def access_strip(rect, side, notch):
    """The strip between a notch pin and the notch edge that it faces."""
    x0, y0, x1, y1 = rect
    if side == "notch west":
        return (x1, y0, notch[0], y1)
    return (x0, y1, x1, notch[1])


def group_of(port, groups):
    for name, prefixes, *rest in groups:
        if any(port.startswith(prefix) for prefix in prefixes):
            return name, rest
    return None, None


def check_lef(arguments, netlist):
    lef = read_lef(os.path.join(arguments.views, "lic_engine.lef"))
    die = polygon(flow_setting("DIE_AREA"))
    box, notch = l_shape(die)
    horizontal = flow_setting("IO_PLACER_H")
    vertical = flow_setting("IO_PLACER_V")
    top = flow_setting("MAX_ROUTING_LAYER")
    layers, routing = read_tech_layers(arguments.tech_lef)
    signal_layers = routing[:routing.index(top) + 1]
    upper_layers = routing[routing.index(top) + 1:]

    # Outline
    width, height = box[2] - box[0], box[3] - box[1]
    size_ok = (abs(lef["size"][0] - width) < TOLERANCE and abs(lef["size"][1] - height) < TOLERANCE
               and lef["origin"] == (0.0, 0.0) and box[:2] == (0.0, 0.0))
    report("outline", size_ok, f"SIZE {lef['size'][0]:g} x {lef['size'][1]:g} um against the die's "
           f"{width:g} x {height:g} um (DIE_AREA), notch {notch[2] - notch[0]:g} x {notch[3] - notch[1]:g} um")

    l_rects = [(box[0], box[1], notch[0], box[3]), (notch[0], box[1], box[2], notch[1])]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # Notch free of pins and metal
    in_notch = [f"{name} on {layer}" for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]
                if overlap(rect, notch)]
    in_notch += [f"obstruction on {layer}" for layer, rects in lef["obstructions"].items() for rect in rects
                 if overlap(rect, notch)]
    outside = [f"{name} on {layer}" for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]
               if not (0 <= rect[0] and 0 <= rect[1] and rect[2] <= box[2] + TOLERANCE
                       and rect[3] <= box[3] + TOLERANCE)]
    report("notch", not in_notch and not outside,
           f"{len(in_notch)} shapes in the notch, {len(outside)} outside the die"
           + (f": {', '.join((in_notch + outside)[:5])}" if in_notch or outside else ""))

    # Pins on their edges and layers
    expected_layer = {"west": horizontal, "notch west": horizontal, "south": vertical, "notch south": vertical}
    misplaced = []
    counts = {}
    notch_pins = []
    for port, direction in sorted(netlist.ports.items()):
        pin = signal_pins.get(port)
        if pin is None:
            misplaced.append(f"{port} has no pin")
            continue
        if (pin["direction"] or "").lower() != direction:
            misplaced.append(f"{port} is {pin['direction']}, the netlist's {direction}")
        edge, _ = group_of(port, EDGES)
        for layer, rect in pin["shapes"]:
            side = pin_side(rect, box, notch)
            wanted = ("notch west", "notch south") if edge == "notch" else (edge,)
            if side not in wanted or layer != expected_layer.get(side):
                misplaced.append(f"{port} on {side or 'no edge'} {layer}, wanted {' or '.join(wanted)} "
                                 f"{' or '.join(sorted({expected_layer.get(side, '?') for side in wanted}))}")
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
            if side in ("notch west", "notch south"):
                notch_pins.append((port, layer, rect, side))
        if not pin["shapes"]:
            misplaced.append(f"{port} has no shape")
    extra = sorted(set(signal_pins) - set(netlist.ports))
    misplaced += [f"{name} is no port of the netlist" for name in extra]
    if not any(side == "notch west" for side, _ in counts) or not any(side == "notch south" for side, _ in counts):
        misplaced.append("the stream does not use both inner edges of the notch")
    summary = ", ".join(f"{count} {side} {layer}" for (side, layer), count in sorted(counts.items(), key=str))
    report("pins", not misplaced, f"{len(netlist.ports)} ports: {summary}"
           + (f"; {len(misplaced)} wrong: {'; '.join(misplaced[:6])}" if misplaced else ""))

    # Notch pins reachable from the notch
    blocked = [port for port, layer, rect, side in notch_pins
               if any(overlap(access_strip(rect, side, notch), obstruction)
                      for obstruction in lef["obstructions"].get(layer, []))]
    report("access", bool(notch_pins) and not blocked,
           f"{len(notch_pins) - len(blocked)} of {len(notch_pins)} notch pins open to the notch edge"
           + (f", blocked: {', '.join(blocked[:6])}" if blocked else ""))

    # Obstructions over the L on every signal layer, none above
    l_area = area(l_rects)
    worst = None
    problems = []
    for layer in signal_layers:
        rects = lef["obstructions"].get(layer, [])
        beyond = [rect for rect in rects if area(subtract(subtract([rect], l_rects[0]), l_rects[1])) > 1e-6]
        free = list(l_rects)
        for rect in rects:
            free = subtract(free, rect)
        pins_here = [rect for port, pin_layer, rect, side in notch_pins if pin_layer == layer]
        stray = [rect for rect in free if not any(touches(rect, pin) for pin in pins_here)]
        coverage = 100.0 * (1 - area(free) / l_area)
        worst = coverage if worst is None else min(worst, coverage)
        if not rects:
            problems.append(f"none on {layer}")
        if beyond:
            problems.append(f"{len(beyond)} beyond the L on {layer}")
        if stray:
            problems.append(f"{area(stray):.3f} um2 open on {layer} away from the notch pins")
    above = [layer for layer in layers[layers.index(top) + 1:] if lef["obstructions"].get(layer)]
    if above:
        problems.append(f"obstructions on {', '.join(above)}, above the top signal layer")
    report("obstruction", not problems,
           f"{signal_layers[0]} to {signal_layers[-1]} cover at least {worst:.4f}% of the L"
           + (f"; {'; '.join(problems)}" if problems else f", open only at the notch pins; none above {top}"))

    # Supply pins: the straps of the routed layout on the layers above the signal layers
    _, _, straps = read_def_straps(arguments.def_file, set(upper_layers))
    supply_problems = []
    figures = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            supply_problems.append(f"{net} is no {use} pin")
            continue
        shapes = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin["shapes"])
        wanted = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in straps.get(net, []))
        if shapes != wanted:
            supply_problems.append(f"{net} has {len(shapes)} shapes, the layout {len(wanted)} straps above {top}")
        per_layer = ", ".join(f"{sum(1 for layer, _ in shapes if layer == upper)} on {upper}" for upper in upper_layers
                              if any(layer == upper for layer, _ in shapes + wanted))
        figures.append(f"{net} {per_layer}")
    if not straps:
        supply_problems.append("the layout has no straps above the signal layers")
    report("supply", not supply_problems, "; ".join(figures) + " against the routed layout's straps"
           + (f"; {'; '.join(supply_problems)}" if supply_problems else ""))


def read_tech_layers(path):
    """Every layer and the routing layers of the technology LEF, bottom up."""
    layers = []
    routing = []
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and name is None:
            name = words[1]
            layers.append(name)
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name and name not in routing:
            routing.append(name)
        elif len(words) == 2 and words == ["END", name]:
            name = None
    if not routing:
        raise ViewError(f"{path}: no routing layers")
    return layers, routing


def worst_value(tables, kinds, limits, load=None):
    """Largest (or with a negative sign, smallest) value of the named tables within the transition limit."""
    values = []
    for kind in kinds:
        table = tables.get(kind)
        if table is None:
            continue
        if load is not None and "total_output_net_capacitance" in table.variables:
            rows = {}
            for point, value in table.entries():
                key = tuple(sorted((name, index) for name, index in point.items()
                                   if name != "total_output_net_capacitance"))
                rows.setdefault(key, []).append((point["total_output_net_capacitance"], value))
            for key, points in rows.items():
                if all(index <= limits for name, index in key):
                    values.append(interpolate(points, load))
        else:
            values += [value for point, value in table.entries()
                       if all(index <= limits for name, index in point.items() if name.endswith("transition"))]
    return values


def check_liberty(arguments, netlist, corner, periods):
    path = os.path.join(arguments.views, f"lic_engine_{corner}.lib")
    view = read_liberty(path)
    pins = view["pins"]
    if view["units"].get("time_unit") != "1ps" or view["units"].get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{path}: units are not ps and fF")

    # Ports and directions
    wrong = [f"{port} missing" for port in netlist.ports if port not in pins]
    wrong += [f"{port} {pins[port]['direction']}, the netlist's {direction}" for port, direction in netlist.ports.items()
              if port in pins and pins[port]["direction"] != direction]
    wrong += [f"{pin} is no port" for pin in pins if pin not in netlist.ports]
    report(f"{corner} ports", not wrong, f"{len(netlist.ports) - len(wrong)} of {len(netlist.ports)} ports with "
           f"their direction" + (f"; {'; '.join(wrong[:6])}" if wrong else ""))

    # Clock latency of the block, from its clock tree paths
    latency = {}
    for clock in {clock for _, _, clock, _ in BUDGETS}:
        arcs = {kind: tables for kind, _, tables in pins.get(clock, {"timing": []})["timing"]}
        late = worst_value(arcs.get("max_clock_tree_path", {}), ["cell_rise"], TRANSITION_PS)
        early = worst_value(arcs.get("min_clock_tree_path", {}), ["cell_rise"], TRANSITION_PS)
        if not late or not early or min(early) <= 0:
            report(f"{corner} budgets", False, f"{clock} has no clock tree path with a delay, so the view leaves "
                   f"out the routed tree's latency")
            return
        latency[clock] = (min(early), max(late))

    # Outside time of each budgeted port
    problems = []
    figures = []
    for name, prefixes, clock, budget in BUDGETS:
        period = periods[clock]
        least = None
        unread = 0
        for port in sorted(port for port in netlist.ports if any(port.startswith(prefix) for prefix in prefixes)):
            arcs = [(kind, related, tables) for kind, related, tables in pins[port]["timing"]]
            others = sorted({related for kind, related, _ in arcs if related != clock and related})
            if others:
                problems.append(f"{port} is timed against {', '.join(others)}, not {clock}")
            if netlist.ports[port] == "input":
                values = [value for kind, related, tables in arcs if kind == "setup_rising" and related == clock
                          for value in worst_value(tables, ["rise_constraint", "fall_constraint"], TRANSITION_PS)]
                if not values:
                    if arcs:
                        problems.append(f"{port} has no setup arc")
                    unread += 1
                    continue
                outside = period - max(values) - latency[clock][1]
            else:
                values = [value for kind, related, tables in arcs if kind == "rising_edge" and related == clock
                          for value in worst_value(tables, ["cell_rise", "cell_fall"], TRANSITION_PS, OUTPUT_LOAD_FF)]
                if not values:
                    problems.append(f"{port} has no arc from {clock}")
                    continue
                outside = period + latency[clock][0] - max(values)
            if least is None or outside < least[0]:
                least = (outside, port)
            if outside < budget:
                problems.append(f"{port} leaves {outside:.1f} ps, under {budget:g}")
        if least is None:
            problems.append(f"no {name} port is timed")
            continue
        figures.append(f"{name} {least[0]:.1f} ps at {least[1]} (at least {budget:g})"
                       + (f", {unread} inputs read by nothing" if unread else ""))
    clocks = ", ".join(f"{clock} {early:.1f} to {late:.1f} ps" for clock, (early, late) in sorted(latency.items()))
    report(f"{corner} budgets", not problems, f"least outside time: {'; '.join(figures)}; clock tree {clocks}"
           + (f"; {len(problems)} wrong: {'; '.join(problems[:6])}" if problems else ""))


def check_scan(arguments, netlist):
    definition = tomllib.load(open(os.path.join(arguments.views, "lic_engine.scan.toml"), "rb"))
    masters = {master for master, _ in netlist.instances.values()}
    cells = read_cells(arguments.liberty, masters)
    netlist.connect(cells)
    problems = []

    shift, capture, functional = definition["shift"], definition["capture"], definition["functional"]
    if shift["period_ns"] != SHIFT_PERIOD_NS:
        problems.append(f"shift period {shift['period_ns']} ns, not {SHIFT_PERIOD_NS:g}")
    levels = [(shift, 1, 1), (capture, 1, 0), (functional, 0, 0)]
    for table, mode, enable in levels:
        if (table["scan_mode"], table["scan_en"]) != (mode, enable):
            problems.append(f"levels {table['scan_mode']}, {table['scan_en']} where {mode}, {enable} belong")

    chains = definition["chain"]
    if sorted(chain["index"] for chain in chains) != sorted(CHAIN_CLOCKS):
        problems.append(f"chains {[chain['index'] for chain in chains]}, not 0 to 7")
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if master in cells and scan_pins(cells[master]) is not None}
    listed = []
    for chain in chains:
        index = chain["index"]
        names = [name for name, _ in chain["flops"]]
        listed += names
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"chain {index} on {chain['scan_in']} and {chain['scan_out']}")
        if chain["clock"] != CHAIN_CLOCKS.get(index):
            problems.append(f"chain {index} on {chain['clock']}, the specification's {CHAIN_CLOCKS.get(index)}")
        if chain["length"] != len(names):
            problems.append(f"chain {index} has length {chain['length']} and {len(names)} flops")
        flops, tail = trace_chain(netlist, cells, index)
        parity = 0
        traced = []
        for name, inverting, before in flops:
            parity ^= len(before) % 2
            traced.append([name, parity])
            parity ^= int(inverting)
        parity ^= len(tail) % 2
        if traced != [list(entry) for entry in chain["flops"]]:
            first = next((position for position, (a, b) in enumerate(zip(traced, chain["flops"])) if a != list(b)),
                         min(len(traced), len(chain["flops"])))
            problems.append(f"chain {index} departs from the netlist's order or parity at flop {first}")
        if parity != chain["scan_out_parity"]:
            problems.append(f"chain {index} gives scan_out parity {parity}, listed {chain['scan_out_parity']}")
        clocks = {clock_port(netlist, cells, name) for name, _, _ in flops}
        if clocks != {chain["clock"]}:
            problems.append(f"chain {index} is clocked from {sorted(clocks)}")
    spares = set(definition.get("spares", {}).get("flops", []))
    if len(spares) != definition.get("spares", {}).get("count", 0):
        problems.append(f"{len(spares)} spare flops listed against a count of {definition['spares']['count']}")
    if not spares <= scan_flops or any(not name.startswith("spare_") for name in spares):
        problems.append(f"spare flops {sorted(spares - scan_flops)[:3]} are no spare scan flops of the netlist")
    if spares & set(listed):
        problems.append(f"spare flops {sorted(spares & set(listed))[:3]} lie in a chain")
    if len(set(listed)) != len(listed) or set(listed) != scan_flops - spares:
        problems.append(f"{len(listed)} flops listed, {len(set(listed))} different, the netlist has "
                        f"{len(scan_flops)} scan flops, {len(spares)} of them spares")
    lengths = ", ".join(str(chain["length"]) for chain in sorted(chains, key=lambda chain: chain["index"]))
    report("scan", not problems, f"{len(chains)} chains of {lengths} flops, {len(listed)} in all"
           + (f" and {len(spares)} spare flops in none" if spares else "") + f", shift at {shift['period_ns']:g} ns" + (f"; {'; '.join(problems[:6])}" if problems
                                           else ", order, clocks and parity as traced in the netlist"))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as integration reads them.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock periods")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the kit's cells, for the scan trace")
    arguments = parser.parse_args()

    netlist = Netlist(os.path.join(arguments.views, "lic_engine.v"))
    print(f"views: {arguments.views}, netlist with {len(netlist.ports)} ports and {len(netlist.instances)} instances")
    clocks, _ = read_sdc(arguments.sdc)
    periods = {name: period for name, (period, _) in clocks.items()}
    steps = [
        ("LEF", lambda: check_lef(arguments, netlist)),
        ("slow Liberty", lambda: check_liberty(arguments, netlist, "slow", periods)),
        ("fast Liberty", lambda: check_liberty(arguments, netlist, "fast", periods)),
        ("scan", lambda: check_scan(arguments, netlist)),
    ]
    for name, step in steps:
        try:
            step()
        except (ViewError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            report(name, False, f"could not be read: {error}")
    passed = sum(results)
    print(f"views: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
