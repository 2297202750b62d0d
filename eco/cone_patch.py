# Functional cone patch

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLONE = re.compile(r"^(.*?)_copy[0-9]+(\$.*)?$")
MAPPING = re.compile(r"\$_[A-Za-z0-9_]+_$")


def progress(text):
    print(f"cone patch: {text}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            pin = None
            pin_depth = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name.strip())
                        cells.setdefault(cell.name, cell)
                        cell = cells[cell.name]
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = [name.strip(), None, None]
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell.sequential = True
                if pin is not None:
                    direction = re.search(r"direction\s*:\s*(\w+)", line)
                    if direction:
                        pin[1] = direction.group(1)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                    if function:
                        pin[2] = function.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    name, direction, function = pin
                    if direction == "input" and name not in cell.inputs:
                        cell.inputs.append(name)
                    elif direction == "output":
                        cell.outputs[name] = function
                    pin = None
                if cell is not None and depth <= 1 and "}" in line:
                    cell = None
    return cells


# Boolean functions of the Liberty files, compiled to word-wide Python expressions

def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            take()
            result = f"({inner})"
        elif token == "1":
            result = "ONES"
        elif token == "0":
            result = "ZERO"
        else:
            if token not in inputs:
                raise ValueError(f"unknown pin {token} in '{text}'")
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def term():
        parts = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(primary())
        return " & ".join(parts)

    def xor_term():
        parts = [term()]
        while peek() == "^":
            take()
            parts.append(term())
        return " ^ ".join(f"({part})" for part in parts)

    def expression():
        parts = [xor_term()]
        while peek() in ("|", "+"):
            take()
            parts.append(xor_term())
        return " | ".join(f"({part})" for part in parts)

    body = expression()
    return eval(f"lambda v, ONES, ZERO: {body}")


# Structural Verilog

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:]", text)


def read_verilog(path):
    netlist = Netlist()
    tokens = verilog_tokens(open(path).read())
    buses = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expand(name):
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse_expression(index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = parse_expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            count = int(width)
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)], index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            bit = tokens[index + 1]
            if tokens[index + 2] == ":":
                high, low = int(bit), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], index + 5
            return [f"{name}[{bit}]"], index + 3
        return expand(name), index

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token == "module":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if width:
                        buses[name] = width
                    if token == "input":
                        netlist.inputs.extend(expand(name))
                    elif token == "output":
                        netlist.outputs.extend(expand(name))
                position += 1
            position += 1
            continue
        master = token
        instance = name_of(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = name_of(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(position)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        position += 2
        netlist.instances[instance] = (master, pins)
    return netlist


# Random-pattern signatures

class Signatures:
    """Simulates a netlist on random source values and keeps the value of every net."""

    def __init__(self, netlist, cells, words, seed):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.ones = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.value = {"1'b0": self.zero, "1'b1": self.ones}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.sink_pins = defaultdict(list)
        self.functions = {}
        self.source_count = 0
        self.build()

    def random(self, name):
        digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
        generator = numpy.random.Generator(numpy.random.PCG64(int.from_bytes(digest[:8], "little")))
        return generator.integers(0, 2**64, size=self.words, dtype=numpy.uint64)

    def source(self, net, name):
        self.value[net] = self.random(name)
        self.source_count += 1

    def build(self):
        for port in self.netlist.inputs:
            self.source(port, f"port:{port}")
        for port in self.netlist.outputs:
            self.sinks[f"port:{port}"] = port
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"cone patch: no Liberty cell for {master} ({name})")
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    self.driver[net] = (name, pin)
            for pin in cell.inputs:
                for net in pins.get(pin, []):
                    self.loads[net].append((name, pin))
            kind = instance_kind(master, cell)
            if kind == "combinational":
                continue
            register = register_name(name)
            for pin in cell.outputs:
                bits = pins.get(pin, [])
                for bit, net in enumerate(reversed(bits)):
                    label = f"{pin}[{bit}]" if len(bits) > 1 else pin
                    self.source(net, f"{register}/{label}")
            for pin in cell.inputs:
                if kind in ("register", "gate") and pin in ("CLK", "SI"):
                    continue
                if kind == "register" and pin == "SE" and master.startswith("SDF"):
                    continue
                if kind == "macro" and "clk" in pin:
                    continue
                bits = pins.get(pin, [])
                for bit, net in enumerate(reversed(bits)):
                    label = f"{pin}[{bit}]" if len(bits) > 1 else pin
                    self.sinks[f"{register}/{label}"] = net
                    self.sink_pins[f"{register}/{label}"].append((name, label, net))

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.zero
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            missing = [n for input_pin in cell.inputs for n in pins.get(input_pin, []) if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.value[pins[input_pin][0]] if pins.get(input_pin) else self.zero
                         for input_pin in cell.inputs]
            for output, function_text in cell.outputs.items():
                key = (master, output)
                if key not in self.functions:
                    self.functions[key] = compile_function(function_text, cell.inputs)
                for out_net in pins.get(output, []):
                    self.value[out_net] = self.functions[key](arguments, self.ones, self.zero)
            stack.pop()

    def of(self, net):
        if net not in self.value:
            self.evaluate(net)
        return self.value[net]

    def key(self, net):
        return self.of(net).tobytes()

    def sink_keys(self):
        """Value of each sink; a register whose copies see different values gets none."""
        keys = {}
        for sink, net in self.sinks.items():
            values = {self.key(pin_net) for _, _, pin_net in self.sink_pins.get(sink, [])} or {self.key(net)}
            keys[sink] = values.pop() if len(values) == 1 else None
        return keys


def instance_kind(master, cell):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if cell.sequential or master.startswith(SEQUENTIAL_PREFIXES):
        return "register"
    return "combinational"


def register_name(name):
    """Names a register as the RTL does: without the mapping suffix, and a clone as its original."""
    match = CLONE.match(name)
    if match:
        name = match.group(1) + (match.group(2) or "")
    return MAPPING.sub("", name)


def clock_sources(netlist, cells):
    """Names the clock of each register and clock gate: its port or gate, through the tree's repeaters."""
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in cells[master].outputs:
            for net in pins.get(pin, []):
                driver[net] = name
    inputs = set(netlist.inputs)

    def trace(net):
        for _ in range(64):
            if net in inputs:
                return f"port:{net}"
            name = driver.get(net)
            if name is None:
                return f"net:{net}"
            master, pins = netlist.instances[name]
            if not REPEATER.match(master):
                return f"cell:{register_name(name)}"
            net = pins[cells[master].inputs[0]][0]
        raise SystemExit(f"cone patch: no clock source found behind {net}")

    sources = {}
    for name, (master, pins) in netlist.instances.items():
        if instance_kind(master, cells[master]) in ("register", "gate") and pins.get("CLK"):
            sources.setdefault(register_name(name), {})[name] = (trace(pins["CLK"][0]), pins["CLK"][0])
    return sources


# DEF component locations

def read_locations(path):
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(4)), int(match.group(5)))
    return locations


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random patterns")
    parser.add_argument("--seed", default="lic_engine")
    parser.add_argument("--edits", required=True, help="edit list for the layout session")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    progress(f"reading {len(arguments.lib)} Liberty files")
    cells = read_liberty(arguments.lib)
    netlists = {}
    for label, path in (("old", arguments.old), ("new", arguments.new), ("layout", arguments.layout)):
        progress(f"reading the {label} netlist {path}")
        netlists[label] = read_verilog(path)
        progress(f"  {len(netlists[label].instances)} instances")

    # Simulate all three on the same source values
    patterns = arguments.words * 64
    signatures = {}
    for label, netlist in netlists.items():
        signatures[label] = Signatures(netlist, cells, arguments.words, arguments.seed)
        progress(f"{label}: {signatures[label].source_count} sources, {len(signatures[label].sinks)} sinks, "
                 f"{patterns} patterns")
    sink_keys = {label: signature.sink_keys() for label, signature in signatures.items()}

    # Find the changed sinks between the releases
    old_keys, new_keys, layout_keys = sink_keys["old"], sink_keys["new"], sink_keys["layout"]
    changed = sorted(sink for sink in new_keys if sink in old_keys and new_keys[sink] != old_keys[sink])
    added = sorted(sink for sink in new_keys if sink not in old_keys)
    removed = sorted(sink for sink in old_keys if sink not in new_keys)
    progress(f"{len(changed)} sinks changed function, {len(added)} are new, {len(removed)} are gone")
    if added or removed:
        for sink in added:
            progress(f"  new sink {sink}")
        for sink in removed:
            progress(f"  lost sink {sink}")
        raise SystemExit("cone patch: the releases differ in registers or macro pins, which this patch does not add")

    # Check that the layout implements the old release, sink for sink
    scan_ports = {f"port:{port}" for port in netlists["layout"].outputs if port.startswith("scan_out")}
    unmatched = sorted(sink for sink in old_keys
                       if sink not in scan_ports and (sink not in layout_keys or layout_keys[sink] != old_keys[sink]))
    if unmatched:
        for sink in unmatched[:20]:
            progress(f"  layout differs from the old release at {sink}")
        raise SystemExit(f"cone patch: the layout differs from the old release at {len(unmatched)} sinks")
    progress(f"the layout matches the old release at every one of {len(old_keys) - len(scan_ports)} sinks")

    # Registers whose clock changed take a clock net of the new source from the nearest register on it
    clocks = {label: clock_sources(netlists[label], cells) for label in netlists}
    locations = read_locations(arguments.def_file)
    reclock = []
    for register, copies in sorted(clocks["new"].items()):
        new_source = set(source for source, _ in copies.values())
        old_source = set(source for source, _ in clocks["old"].get(register, {}).values())
        if new_source == old_source:
            continue
        if len(new_source) != 1 or register not in clocks["layout"]:
            raise SystemExit(f"cone patch: cannot move {register} to clock {' '.join(sorted(new_source))}")
        source = new_source.pop()
        candidates = [(name, net) for other, other_copies in clocks["layout"].items() if other != register
                      for name, (other_source, net) in other_copies.items() if other_source == source]
        if not candidates:
            raise SystemExit(f"cone patch: no register of the layout is clocked by {source}")
        for instance in clocks["layout"][register]:
            here = locations.get(instance, (0, 0))
            nearest, net = min(candidates, key=lambda candidate: abs(locations.get(candidate[0], here)[0] - here[0])
                               + abs(locations.get(candidate[0], here)[1] - here[1]))
            old_net = clocks["layout"][register][instance][1]
            reclock.append((instance, "CLK", old_net, net))
            progress(f"  {instance}/CLK moves from {' '.join(sorted(old_source))} to {source}: {old_net} -> {net}"
                     f" (clock net of {nearest})")
    progress(f"{len(reclock)} register pins change their clock")

    # Index the layout's nets by value
    layout = signatures["layout"]
    layout_netlist = netlists["layout"]
    # Input ports are left out, so that new loads hang on the port buffers as the old ones do
    by_value = defaultdict(list)
    for net in layout.driver:
        by_value[layout.key(net)].append(net)
    for net in layout_netlist.inputs:
        if layout.key(net) not in by_value:
            by_value[layout.key(net)].append(net)
    progress(f"{len(by_value)} distinct values on the layout's nets")

    # Prefer a net whose driver is a logic cell near the sink, over repeaters and far copies
    def driver_cost(net, near):
        driver = layout.driver.get(net)
        if driver is None:
            return (0, 0, net)
        master = layout_netlist.instances[driver[0]][0]
        x, y = locations.get(driver[0], near)
        return (1 if REPEATER.match(master) else 0, abs(x - near[0]) + abs(y - near[1]), net)

    # Copy each changed sink's cone, stopping at nets that the layout already has
    new = signatures["new"]
    new_netlist = netlists["new"]
    realized = {}
    added_cells = []
    added_nets = []
    reused = set()

    def realize(net, near):
        if net in realized:
            return realized[net]
        key = new.key(net)
        if key in by_value:
            choice = min(by_value[key], key=lambda candidate: driver_cost(candidate, near))
            realized[net] = choice
            reused.add(choice)
            return choice
        if net not in new.driver:
            raise SystemExit(f"cone patch: {net} has no driver in the new netlist and no equal net in the layout")
        name, _ = new.driver[net]
        master, pins = new_netlist.instances[name]
        cell = cells[master]
        if instance_kind(master, cell) != "combinational":
            raise SystemExit(f"cone patch: {name} ({master}) has no equal in the layout")
        index = len(added_cells)
        instance = f"eco_{index}"
        connections = {}
        for output in cell.outputs:
            for out_net in pins.get(output, []):
                eco_net = f"eco_net_{len(added_nets)}"
                added_nets.append(eco_net)
                connections[output] = eco_net
                realized[out_net] = eco_net
        added_cells.append([instance, master, connections])
        for input_pin in cell.inputs:
            if pins.get(input_pin):
                connections[input_pin] = realize(pins[input_pin][0], near)
        return realized[net]

    # A register's clones take the new cone too
    reconnect = []
    for sink in changed:
        instance = layout.sink_pins[sink][0][0]
        target = realize(new.sinks[sink], locations.get(instance, (0, 0)))
        for instance, pin, old_net in layout.sink_pins[sink]:
            reconnect.append((instance, pin, old_net, target))
            progress(f"  {instance}/{pin}: {old_net} -> {target}")

    # Sweep the gates that drive nothing after the reconnection. The new cells' pins count as
    # loads of the nets they reuse, and a load without outputs (an antenna diode) does not.
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for instance, pin, old_net, target in reconnect:
        loads[old_net].remove((instance, pin))
        loads.setdefault(target, []).append((instance, pin))
    for instance, master, connections in added_cells:
        for pin, net in connections.items():
            if pin in cells[master].inputs:
                loads.setdefault(net, []).append((instance, pin))
    output_ports = set(layout_netlist.outputs)
    removed_cells = []
    removed_set = set()

    def live_loads(net):
        return [load for load in loads.get(net, []) if load[0] not in removed_set
                and (load[0] not in layout_netlist.instances or cells[layout_netlist.instances[load[0]][0]].outputs)]

    queue = [old_net for _, _, old_net, _ in reconnect]
    while queue:
        net = queue.pop()
        if live_loads(net) or net in output_ports or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master, pins = layout_netlist.instances[name]
        if instance_kind(master, cells[master]) != "combinational" or name in removed_set:
            continue
        outputs_dead = all(not live_loads(out_net) and out_net not in output_ports
                           for output in cells[master].outputs for out_net in pins.get(output, []))
        if not outputs_dead:
            continue
        removed_set.add(name)
        removed_cells.append((name, master))
        for input_pin in cells[master].inputs:
            for in_net in pins.get(input_pin, []):
                queue.append(in_net)

    # Diodes on the nets that lose their driver go with them
    dead_nets = set()
    for name, master in removed_cells:
        _, pins = layout_netlist.instances[name]
        for output in cells[master].outputs:
            dead_nets.update(pins.get(output, []))
    diodes = sorted({load[0] for net in dead_nets for load in layout.loads.get(net, [])
                     if not cells[layout_netlist.instances[load[0]][0]].outputs})
    for name in diodes:
        removed_cells.append((name, layout_netlist.instances[name][0]))

    # Start places of the new cells: the mean of the drivers and sinks that each one joins
    eco_nets = set(added_nets)
    sink_places = defaultdict(list)
    for instance, pin, old_net, target in reconnect:
        if instance in locations:
            sink_places[target].append(locations[instance])
    positions = {}
    for _ in range(4):
        for instance, master, connections in added_cells:
            points = []
            for net in connections.values():
                points += sink_places.get(net, [])
                if net in eco_nets:
                    points += [positions[other] for other, _, other_connections in added_cells
                               if other != instance and other in positions and net in other_connections.values()]
                else:
                    driver = layout.driver.get(net)
                    if driver and driver[0] in locations:
                        points.append(locations[driver[0]])
            if points:
                positions[instance] = (sum(p[0] for p in points) // len(points),
                                       sum(p[1] for p in points) // len(points))

    # Write the edit list and the report
    with open(arguments.edits, "w") as edits:
        edits.write("# Edits of the cone patch, generated by eco/cone_patch.py\n")
        for net in added_nets:
            edits.write(f"net\t{net}\n")
        for instance, master, connections in added_cells:
            x, y = positions.get(instance, (0, 0))
            edits.write(f"cell\t{instance}\t{master}\t{x}\t{y}\n")
            for pin, net in connections.items():
                edits.write(f"connect\t{instance}\t{pin}\t{net}\n")
        for instance, pin, _, target in reconnect + reclock:
            edits.write(f"connect\t{instance}\t{pin}\t{target}\n")
        for name, _ in removed_cells:
            edits.write(f"remove\t{name}\n")

    with open(arguments.report, "w") as report:
        report.write("Cone patch of the routed layout\n\n")
        report.write(f"Patterns: {patterns} random patterns over {layout.source_count} sources of the layout\n")
        report.write(f"Sinks compared: {len(new_keys)}; changed: {len(changed)}\n\n")
        report.write("Changed sinks (pin: old net -> new net)\n")
        for instance, pin, old_net, target in reconnect:
            report.write(f"  {instance}/{pin}: {old_net} -> {target}\n")
        report.write(f"\nRegisters moved to another clock (pin: old net -> new net): {len(reclock)}\n")
        for instance, pin, old_net, target in reclock:
            report.write(f"  {instance}/{pin}: {old_net} -> {target}\n")
        report.write(f"\nCells added: {len(added_cells)}\n")
        for instance, master, connections in added_cells:
            pins = " ".join(f"{pin}={net}" for pin, net in connections.items())
            report.write(f"  {instance} {master} {pins}\n")
        report.write(f"\nCells removed: {len(removed_cells)}\n")
        for name, master in removed_cells:
            report.write(f"  {name} {master}\n")
        report.write("\nCells resized: 0\n")
        report.write(f"\nLayout nets reused as cone inputs: {len(reused)}\n")
        for net in sorted(reused):
            report.write(f"  {net}\n")
        touched = sorted(set(added_nets) | reused | {old for _, _, old, _ in reconnect + reclock}
                         | {target for _, _, _, target in reclock})
        report.write(f"\nNets touched: {len(touched)}\n")
        for net in touched:
            report.write(f"  {net}\n")
    progress(f"{len(changed)} changed sinks, {len(added_cells)} cells added, {len(removed_cells)} removed, "
             f"{len(reused)} layout nets reused")


if __name__ == "__main__":
    sys.exit(main())
