# Readers of the hand-off views

import gzip
import os
import re
import subprocess


class ViewError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    """Name without Verilog escape or Tcl backslashes, as the views print it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# Flow settings

def flow_setting(name, config="flow/config.mk"):
    """A variable of the layout settings, as make expands it."""
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "--eval",
                             "views-setting-%: ; @echo $($*)", "views-setting-" + name],
                            capture_output=True, text=True, env=environment)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise ViewError(f"{config} gives no {name}: {result.stderr.strip()}")
    return value


def polygon(text):
    numbers = [float(word) for word in text.split()]
    return list(zip(numbers[0::2], numbers[1::2]))


def l_shape(points):
    """The L as (box, notch), each (x0, y0, x1, y1), for a die with its notch in the northeast."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ViewError(f"the outline is not an L: {points}")
    notch = (xs[1], ys[1], xs[2], ys[2])
    if (xs[2], ys[2]) in points or (xs[1], ys[1]) not in points:
        raise ViewError(f"the outline's notch is not in the northeast: {points}")
    return (xs[0], ys[0], xs[2], ys[2]), notch


# SDC, read by a Tcl interpreter in which only the commands below do anything

SDC_STUBS = r"""
set ::views_clocks {}
set ::views_cases {}
proc unknown {args} { return "" }
proc source {args} {}
proc source_sdc {path} {
  set file [open $path]
  set text [read $file]
  close $file
  uplevel #0 $text
}
proc get_ports {args} { return [lindex $args end] }
proc create_clock {args} {
  set name ""
  set period ""
  set index 0
  while {$index < [llength $args]} {
    set word [lindex $args $index]
    switch -- $word {
      -name { incr index; set name [lindex $args $index] }
      -period { incr index; set period [lindex $args $index] }
      -waveform - -comment { incr index }
      -add {}
      default { set source $word }
    }
    incr index
  }
  if {$name eq ""} { set name $source }
  lappend ::views_clocks [list $name $period $source]
}
proc set_case_analysis {value objects} {
  foreach object $objects { lappend ::views_cases [list $object $value] }
}
"""


def read_sdc(path):
    """Clocks {name: (period, source port)} and case analysis {port: value} of a mode's constraints."""
    script = SDC_STUBS + f"""
if {{[catch {{uplevel #0 [list source_sdc {{{path}}}]}} message]}} {{
  puts stderr $message
  exit 1
}}
foreach entry $::views_clocks {{ puts [join [concat clock $entry] "\t"] }}
foreach entry $::views_cases {{ puts [join [concat case $entry] "\t"] }}
"""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise ViewError(f"{path}: no Tcl interpreter to read it: {error}")
    if result.returncode != 0:
        raise ViewError(f"{path}: {result.stderr.strip() or 'the Tcl interpreter stopped'}")
    clocks = {}
    cases = {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if len(words) == 4 and words[0] == "clock":
            clocks[words[1]] = (float(words[2]), words[3])
        elif len(words) == 3 and words[0] == "case":
            cases[words[1]] = int(words[2])
        else:
            raise ViewError(f"{path}: unparsed line from the Tcl interpreter: {line}")
    return clocks, cases


# Gate-level netlist

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:body.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, high, low, name = declared.groups()
                name = plain_name(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise ViewError(f"{path}: unread statement: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.instances[plain_name(name)] = (master, pins)
        self.drivers = {}
        self.loads = {}

    def connect(self, cells):
        """Index the drivers and loads of every net, with pin directions from the cells' Liberty."""
        self.drivers = {port: ("port", port) for port, direction in self.ports.items() if direction == "input"}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell["pins"].get(pin, {}).get("direction") == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# Liberty of the kit's cells: pin directions and functions

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gate_out_pin|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_cells(paths, wanted=None):
    """{cell: {"pins": {pin: {attribute: value}}}} for the cells named in wanted, or every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as file:
            for line in file:
                found = CELL.match(line)
                if found:
                    name = found.group(1)
                    cell = None if wanted is not None and name not in wanted else cells.setdefault(name, {"pins": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = PIN.match(line)
                if found:
                    pin = cell["pins"].setdefault(found.group(1), {})
                    continue
                found = ATTRIBUTE.match(line)
                if found and pin is not None:
                    pin.setdefault(found.group(1), found.group(2).strip())
    return cells


def transparent(cell):
    """(input pin, inverting) of a one-input cell that passes its input or its complement, else None."""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], False
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], True
    return None


def trace_back(netlist, cells, net, through_clock_gates=False):
    """Follow a net back through buffers and inverters (and clock gates) to its source.

    Returns (source, pin, inverters), where source is an instance name or "port" and inverters lists the inverting
    cells passed."""
    inverters = []
    for _ in range(10000):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ViewError(f"net {net} has no driver")
        name, pin = driver
        if name == "port":
            return "port", pin, inverters
        master = netlist.instances[name][0]
        cell = cells[master]
        passing = transparent(cell)
        if passing is not None:
            if passing[1]:
                inverters.append(name)
            net = netlist.instances[name][1][passing[0]]
            continue
        if through_clock_gates and cell["pins"][pin].get("clock_gate_out_pin") == "true":
            clock_pins = [other for other, attributes in cell["pins"].items()
                          if attributes.get("clock_gate_clock_pin") == "true"]
            net = netlist.instances[name][1][clock_pins[0]]
            continue
        return name, pin, inverters
    raise ViewError(f"net {net} loops")


# LEF abstract

def read_lef(path):
    """{"size": (w, h), "origin": (x, y), "pins": {name: {...}}, "obstructions": {layer: [rects]}}."""
    view = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}, "macro": None}
    pin = None
    in_obstructions = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            view["macro"] = words[1]
        elif keyword == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            view["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = view["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obstructions:
                view["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise ViewError(f"{path}:{number}: a RECT outside a pin or the obstructions")
        elif keyword == "POLYGON":
            raise ViewError(f"{path}:{number}: polygons are not read")
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in view["pins"]:
            pin = None
    if view["size"] is None:
        raise ViewError(f"{path}: no SIZE")
    return view


# Routed DEF: outline and the special nets' straps

def read_def_straps(path, layers):
    """Units, die points and {net: [(layer, rect in um)]} of the special nets' stripes on the given layers."""
    straps = {}
    units = None
    die = None
    net = None
    in_special = False
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                    continue
                if "STRIPE" not in words:
                    continue
                for position, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer, width = words[position + 1], int(words[position + 2])
                        break
                else:
                    continue
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if layer not in layers or len(points) != 2 or width == 0:
                    continue
                (x0, y0), (x1, y1) = points
                half = width / 2
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    raise ViewError(f"{path}: a diagonal stripe on {net}")
                straps.setdefault(net, []).append((layer, tuple(round(value / units, 4) for value in rect)))
    if units is None or die is None:
        raise ViewError(f"{path}: no units or die area")
    return units, die, straps


# Liberty timing view

def liberty_groups(text):
    """Parse Liberty into nested (kind, name, attributes, children) groups."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    tokens = [token for token in tokens if not token.startswith("/*") and token != "\\"]
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position]
                position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[word] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(word, arguments)
            else:
                raise ViewError(f"Liberty: unexpected {tokens[position]!r} after {word!r}")
        return (kind, name, attributes, children)

    result = group("file", "")
    return result[3]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        kind, template, attributes, _ = group
        variables, indices = templates.get(template, ([], []))
        indices = list(indices)
        for number in (1, 2):
            if f"index_{number}" in attributes:
                while len(indices) < number:
                    indices.append([])
                indices[number - 1] = numbers(attributes[f"index_{number}"][0])
        self.kind = kind
        self.variables = variables
        self.indices = indices
        rows = [numbers(row) for row in attributes["values"]]
        self.values = rows

    def entries(self):
        """(index values by variable, value) for every entry of the table."""
        for row_number, row in enumerate(self.values):
            for column_number, value in enumerate(row):
                point = {}
                if len(self.values) > 1 or len(self.variables) == 2:
                    point[self.variables[0]] = self.indices[0][row_number]
                    if len(self.variables) > 1:
                        point[self.variables[1]] = self.indices[1][column_number]
                elif self.variables:
                    point[self.variables[0]] = self.indices[0][column_number]
                yield point, value


def interpolate(points, x):
    """Linear interpolation in [(x, y)], extended at the ends."""
    points = sorted(points)
    if len(points) == 1:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1 or (x1, y1) == points[-1]:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return points[-1][1]


def read_liberty(path):
    """The single cell of a timing view: {"name", "pins": {pin: {"direction", "timing": [(type, related, tables)]}}}."""
    groups = liberty_groups(open(path).read())
    if len(groups) != 1 or groups[0][0] != "library":
        raise ViewError(f"{path}: not one library")
    _, library, attributes, children = groups[0]
    templates = {}
    for kind, name, template, _ in children:
        if kind == "lu_table_template":
            variables = [template[key] for key in ("variable_1", "variable_2", "variable_3") if key in template]
            indices = [numbers(template[key][0]) for key in ("index_1", "index_2", "index_3") if key in template]
            templates[name] = (variables, indices)
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")
    _, cell_name, _, cell_children = cells[0]
    pins = {}

    def read_pin(name, pin_attributes, pin_children):
        timing = []
        for kind, _, arc, tables in pin_children:
            if kind != "timing":
                continue
            read = {table[0]: Table(table, templates) for table in tables}
            timing.append((arc.get("timing_type", "combinational"), arc.get("related_pin", ""), read))
        pins[name] = {"direction": pin_attributes.get("direction"), "timing": timing}

    for kind, name, pin_attributes, pin_children in cell_children:
        if kind == "pin":
            read_pin(name, pin_attributes, pin_children)
        elif kind == "bus":
            for bus_kind, bit, bit_attributes, bit_children in pin_children:
                if bus_kind == "pin":
                    merged = dict(pin_attributes)
                    merged.update(bit_attributes)
                    read_pin(bit, merged, bit_children)
    return {"library": library, "name": cell_name, "units": attributes, "pins": pins}
