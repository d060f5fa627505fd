#!/usr/bin/env python3
"""Crosstalk glitch on every quiet net of a level, or of the top with its partition copies read flat, in each mode."""

import argparse
import csv
import heapq
import math
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from flat_timing import parasitics  # noqa: E402

CLOCK_RESET_BAR = 0.25
OTHER_BAR = 0.45
BIN = 0.05

# holding resistance of drivers without a load-dependent arc, in kilohms, by cell and pin pattern.
# sg13g2_tiehi holds its output through one PMOS of 1.155 um and sg13g2_tielo through one NMOS of 0.88 um (the
# kit's SPICE netlist of the cells). Each figure scales sg13g2_inv_1's holding resistance from the fast Liberty
# (1.860 kohm high, 1.483 kohm low, for its PMOS of 1.12 um and NMOS of 0.74 um) by the device widths.
# The receiver's byte clock has no arc and its data outputs a delay that does not vary with load, so both take
# the slope of the view's own transition table: 0.050 to 0.350 ns over 0.001 to 0.100 pF between 20 and 80 %,
# 3.03 ns/pF over ln 4.
HOLDING = [
    ("sg13g2_tiehi", "L_HI", 1.804, "kit SPICE netlist: PMOS 1.155 um against 1.12 um in sg13g2_inv_1"),
    ("sg13g2_tielo", "L_LO", 1.247, "kit SPICE netlist: NMOS 0.88 um against 0.74 um in sg13g2_inv_1"),
    ("dphy_rx", "byte_clk", 2.186, "receiver view: transition 3.03 ns/pF over ln 4"),
    ("dphy_rx", "rx_*", 2.186, "receiver view: transition 3.03 ns/pF over ln 4"),
]


def fail(message):
    print(f"crosstalk_glitch: FAIL {message}")
    sys.exit(1)


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\n|[{}();:,]|(?:[^\s{}();:,"\[\]\\]|\[[^\]]*\])+|\S',
                           re.S)


class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, key, default=None):
        return self.attributes.get(key, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group, outermost=False):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            if token in (";", "\n"):
                position += 1
                continue
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                words = []
                while tokens[position] not in (";", "}", "\n"):
                    if tokens[position] in ("{", "("):
                        raise ValueError(f"{path}: unparsed attribute {name}")
                    words.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(words)
            elif following == "(":
                position += 1
                names = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        names.append(unquote(tokens[position]))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, names)))
                else:
                    group.attributes.setdefault(name, names)
            else:
                raise ValueError(f"{path}: unparsed statement at '{name} {following}'")
        if not outermost:
            raise ValueError(f"{path}: unbalanced braces")
        return group

    root = body(Group("file", []), outermost=True)
    libraries = root.children("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text) if isinstance(text, list) else text)
            if value]


def expand(name, types, bus_type=None):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        low, high = sorted((int(match.group(2)), int(match.group(3))))
        return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
    if bus_type is not None:
        low, high = sorted(types[bus_type])
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [name]


class Pin:
    __slots__ = ("direction", "capacitance", "clock", "asynchronous", "holding", "function")

    def __init__(self):
        self.direction = None
        self.capacitance = 0.0
        self.clock = False
        self.asynchronous = False
        self.holding = {}
        self.function = None


class Cell:
    __slots__ = ("name", "pins", "sequential", "library")

    def __init__(self, name, library):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.library = library


class Library:
    __slots__ = ("name", "path", "span", "derate", "cells")

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.span = {}
        self.derate = 1.0
        self.cells = {}


def table_slope(table, templates, load_scale, time_scale):
    """Slope of a transition table against load at its smallest input transition, between its two largest
    loads, in ns/pF. None where the table does not vary with load."""
    template = templates.get(table.names[0] if table.names else "", {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    if "total_output_net_capacitance" not in variables:
        return None
    axis = variables.index("total_output_net_capacitance") + 1
    loads = numbers(table.value(f"index_{axis}") or template.get(f"index_{axis}") or [])
    rows = [numbers([row]) for row in table.value("values", [])]
    if len(loads) < 2 or not rows:
        return None
    line = rows[0] if axis == 2 or len(rows) == 1 else [row[0] for row in rows]
    if len(line) != len(loads):
        raise ValueError(f"table {table.names} has {len(line)} values for {len(loads)} loads")
    slope = (line[-1] - line[-2]) / (loads[-1] - loads[-2]) * time_scale / load_scale
    return slope if slope > 0 else None


def read_library(path):
    group = parse_liberty(path)
    library = Library(group.names[0], path)
    derate = group.value("slew_derate_from_library")
    library.derate = float(derate) if derate else 1.0
    for edge in ("rise", "fall"):
        low = float(group.value(f"slew_lower_threshold_pct_{edge}", 20)) / 100
        high = float(group.value(f"slew_upper_threshold_pct_{edge}", 80)) / 100
        library.span[edge] = (low, high)
    unit = group.value("capacitive_load_unit", ["1", "pf"])
    load_scale = float(unit[0]) * {"pf": 1.0, "ff": 1e-3}[unit[1].lower()]
    time_unit = re.fullmatch(r"(\d*\.?\d*)\s*(ns|ps)", group.value("time_unit", "1ns"))
    time_scale = float(time_unit.group(1) or 1) * {"ns": 1.0, "ps": 1e-3}[time_unit.group(2)]

    templates = {}
    types = {}
    for template in group.children("lu_table_template"):
        templates[template.names[0]] = template.attributes
    for kind in group.children("type"):
        types[kind.names[0]] = (int(kind.value("bit_from")), int(kind.value("bit_to")))

    # holding resistance comes from the transition tables rather than the delay tables. An RC output crosses the
    # slew thresholds in RC ln((1 - low) / (1 - high)) rising and RC ln(high / low) falling, so R is the slope
    # against load at the largest loads, where the output is closest to a resistor, over that logarithm.
    ramp = {"rise": math.log((1 - library.span["rise"][0]) / (1 - library.span["rise"][1])),
            "fall": math.log(library.span["fall"][1] / library.span["fall"][0])}

    for cell_group in group.children("cell"):
        cell = Cell(cell_group.names[0], library)
        for kind in cell_group.children("type"):
            types[kind.names[0]] = (int(kind.value("bit_from")), int(kind.value("bit_to")))
        cell.sequential = bool(
            [child for child in cell_group.groups if child.kind in ("ff", "latch", "ff_bank", "latch_bank",
                                                                    "statetable", "memory")]
            or cell_group.value("clock_gating_integrated_cell") or cell_group.value("is_macro_cell") == "true")
        asynchronous = set()
        for state in cell_group.groups:
            if state.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                for key in ("clear", "preset"):
                    asynchronous.update(re.findall(r"[A-Za-z_]\w*", state.value(key, "")))

        def take(source, names):
            direction = source.value("direction")
            capacitance = source.value("capacitance")
            function = source.value("function")
            holding = {}
            for timing in source.children("timing"):
                for edge in ("rise", "fall"):
                    for table in timing.children(f"{edge}_transition"):
                        slope = table_slope(table, templates, load_scale, time_scale)
                        if slope is not None:
                            holding[edge] = max(holding.get(edge, 0.0), slope * library.derate / ramp[edge])
            for name in names:
                pin = cell.pins.setdefault(name, Pin())
                if direction:
                    pin.direction = direction
                if capacitance is not None:
                    pin.capacitance = float(capacitance) * load_scale
                pin.clock = pin.clock or source.value("clock") == "true"
                pin.function = function or pin.function
                pin.asynchronous = name in asynchronous
                for edge, resistance in holding.items():
                    pin.holding[edge] = max(pin.holding.get(edge, 0.0), resistance)

        for pin_group in cell_group.children("pin"):
            for name in pin_group.names:
                take(pin_group, expand(name, types))
        for bus in cell_group.children("bus"):
            bits = expand(bus.names[0], types, bus.value("bus_type"))
            take(bus, bits)
            for pin_group in bus.children("pin"):
                for name in pin_group.names:
                    take(pin_group, expand(name, types))
        library.cells[cell.name] = cell
    return library


# cell functions

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        elif token == "!":
            operand = primary()
            node = lambda values: 1 - operand(values)  # noqa: E731
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant  # noqa: E731
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = lambda values, name=token: values[name]  # noqa: E731
        else:
            raise ValueError(f"unparsed function {text}")
        while peek() == "'":
            take()
            node = lambda values, operand=node: 1 - operand(values)  # noqa: E731
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) ^ right(values)  # noqa: E731
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) & right(values)  # noqa: E731
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) | right(values)  # noqa: E731
        return node

    result = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return result, sorted(set(token for token in tokens if re.fullmatch(r"[A-Za-z_][\w\[\]]*", token)))


FUNCTIONS = {}


def passing_inputs(cell, output, states):
    """Inputs of a combinational cell whose flip alone can change the output, with the other inputs at their
    states in the mode (0, 1 or X, where X takes both values)."""
    pin = cell.pins[output]
    inputs = sorted(name for name, other in cell.pins.items() if other.direction == "input")
    if not pin.function:
        return inputs
    key = (cell.name, output, tuple(states.get(name, "X") for name in inputs))
    if key in FUNCTIONS:
        return FUNCTIONS[key]
    evaluate, names = compile_function(pin.function)
    passing = []
    for name in names:
        free = [other for other in names if other != name and states.get(other, "X") not in ("0", "1")]
        fixed = {other: int(states[other]) for other in names if other != name and other not in free}
        for combination in range(1 << len(free)):
            values = dict(fixed, **{other: (combination >> bit) & 1 for bit, other in enumerate(free)})
            if evaluate(dict(values, **{name: 0})) != evaluate(dict(values, **{name: 1})):
                passing.append(name)
                break
    FUNCTIONS[key] = passing
    return passing


# parasitics

class SpefNet:
    __slots__ = ("name", "connections", "capacitance", "couplings", "resistors")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.capacitance = 0.0
        self.couplings = []
        self.resistors = []


def unescape(name):
    return name.replace("\\", "")


def read_net_line(net, entries, section, words, capacitance_scale, resistance_scale):
    head = words[0]
    if section == "*CONN" and head in ("*P", "*I") and len(words) >= 3:
        options = dict(zip(words[3::2], words[4::2])) if len(words) > 3 else {}
        entries[1].append((head[1], words[1], words[2], options.get("*D")))
    elif section == "*CAP" and len(words) == 3:
        net.capacitance += float(words[2]) * capacitance_scale
    elif section == "*CAP" and len(words) == 4:
        value = float(words[3]) * capacitance_scale
        net.capacitance += value
        if value > 0:
            entries[2].append((words[1], words[2], value))
    elif section == "*RES" and len(words) == 4:
        net.resistors.append((words[1], words[2], float(words[3]) * resistance_scale))
    else:
        raise ValueError(words)


def read_spef(path):
    """Nets with their pins, total capacitance in pF, couplings to other nets of the file and resistors in
    kilohms. Every line of a net must be understood."""
    nets = []
    names = {}
    capacitance_scale = resistance_scale = None
    units = {"FF": 1e-3, "PF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
    section = None
    net = None
    raw = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*D_NET":
                net = SpefNet(words[1])
                raw.append((net, [], []))
                section = None
            elif head in ("*CONN", "*CAP", "*RES") and net is not None:
                section = head
            elif head == "*END" and net is not None:
                net = None
                section = None
            elif net is not None:
                try:
                    read_net_line(net, raw[-1], section, words, capacitance_scale, resistance_scale)
                except ValueError:
                    raise ValueError(f"{path} line {number}: unparsed '{line.strip()}'") from None
            elif section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif head == "*C_UNIT":
                capacitance_scale = float(words[1]) * units[words[2].upper()]
            elif head == "*R_UNIT":
                resistance_scale = float(words[1]) * units[words[2].upper()]
            elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = head
            elif head.startswith("*") and section is None:
                continue
            else:
                raise ValueError(f"{path} line {number}: unparsed '{line.strip()}'")
    if capacitance_scale is None or resistance_scale is None:
        raise ValueError(f"{path}: no C_UNIT or R_UNIT")

    def name(node):
        if node.startswith("*"):
            index, _, suffix = node.partition(":")
            if index not in names:
                raise ValueError(f"{path}: {node} is not in the name map")
            return unescape(names[index]) + (":" + suffix if suffix else "")
        return unescape(node)

    # pins are named INSTANCE/PIN, ports by their name and internal nodes NET:N
    labels = {}
    owner = {}
    by_index = {}
    for net, connections, _ in raw:
        by_index[net.name] = net
        net.name = name(net.name)
        for kind, node, direction, cell in connections:
            labels[node] = name(node).replace(":", "/") if kind == "I" else name(node)
            owner[node] = net
            net.connections.append((kind, labels[node], direction, cell))

    def net_of(node):
        if node in owner:
            return owner[node]
        index, _, suffix = node.partition(":")
        if suffix.isdigit() and index in by_index:
            return by_index[index]
        raise ValueError(f"{path}: node {node} belongs to no net")

    for net, _, couplings in raw:
        for first, second, value in couplings:
            first_net, second_net = net_of(first), net_of(second)
            if first_net is net and second_net is not net:
                net.couplings.append((second_net.name, value))
            elif second_net is net and first_net is not net:
                net.couplings.append((first_net.name, value))
            elif first_net is not net and second_net is not net:
                raise ValueError(f"{path}: net {net.name} lists a coupling between {first} and {second}")
        resistors = []
        for first, second, value in net.resistors:
            for node in (first, second):
                if net_of(node) is not net:
                    raise ValueError(f"{path}: resistor of net {net.name} ends on {node} of another net")
            resistors.append((labels.get(first) or name(first), labels.get(second) or name(second), value))
        net.resistors = resistors
        nets.append(net)
    return nets


# the timer's view of one mode

class Session:
    def __init__(self):
        self.drivers = {}
        self.sources = set()
        self.driving_cells = {}
        self.loads = {}


def run_session(args, mode, sdc, netlists, top_spef, block_spefs):
    dump = os.path.join(args.work, f"{mode}_pins.txt")
    written = os.path.join(args.work, f"{mode}_constraints.sdc")
    log = os.path.join(args.work, f"{mode}.log")
    environment = dict(os.environ, GLITCH_LIBS=" ".join(args.libs), GLITCH_NETLISTS=" ".join(netlists),
                       GLITCH_TOP=args.top, GLITCH_SPEF=top_spef,
                       GLITCH_BLOCK_SPEF=" ".join(f"{name} {path}" for name, path in block_spefs),
                       GLITCH_SDC=sdc, GLITCH_DUMP=dump, GLITCH_WRITTEN_SDC=written)
    for path in (dump, written):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([*args.pnr.split(), os.path.join(HERE, "crosstalk_glitch.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the {mode} session ran past {args.timeout} s (see {log})")
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "glitch: done" not in text:
        fail(f"the {mode} session ended with code {result.returncode} (see {log})")

    session = Session()
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] == "driver" and len(words) == 7:
                session.drivers[unescape(words[1])] = (words[2], float(words[3]), float(words[4]), words[5],
                                                       int(words[6]))
            elif words and words[0] == "port" and len(words) == 6:
                session.drivers[unescape(words[1])] = ("port", float(words[2]), float(words[3]), words[4],
                                                       int(words[5]))
            elif words and words[0] == "source" and len(words) == 2:
                session.sources.add(unescape(words[1]))
            else:
                fail(f"unparsed line {number} of {dump}: {line.strip()}")
    with open(written) as handle:
        for line in handle:
            ports = re.search(r"\[get_ports \{?([^{}]*?)\}?\]\s*$", line)
            if line.startswith("set_driving_cell"):
                cell = re.search(r"-lib_cell (\S+)", line)
                pin = re.search(r"-pin \{?([^}\s]+)\}?", line)
                if not (cell and pin and ports):
                    fail(f"unparsed line of {written}: {line.strip()}")
                for port in ports.group(1).split():
                    session.driving_cells[unescape(port)] = (cell.group(1), pin.group(1))
            elif line.startswith("set_load"):
                value = re.search(r"set_load (?:-pin_load |-wire_load )?(\S+) ", line)
                if not (value and ports):
                    fail(f"unparsed line of {written}: {line.strip()}")
                for port in ports.group(1).split():
                    session.loads[unescape(port)] = session.loads.get(unescape(port), 0.0) + float(value.group(1))
    return session, seconds


# both levels as one netlist of flat nets

class Net:
    __slots__ = ("name", "members", "drivers", "receivers", "capacitance", "couplings", "resistors")

    def __init__(self):
        self.name = None
        self.members = []
        self.drivers = []
        self.receivers = []
        self.capacitance = 0.0
        self.couplings = {}
        self.resistors = []


class Design:
    def __init__(self, copies, block, cells):
        """copies: (prefix, nets of a SPEF) pairs, the top's with an empty prefix."""
        self.problems = []
        self.notes = set()
        parent = {}

        def find(name):
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        members = {}
        node_nets = {}
        for prefix, spef_nets in copies:
            for spef_net in spef_nets:
                name = prefix + spef_net.name
                members[name] = (prefix, spef_net)
                parent[name] = name
                for _, node, _, _ in spef_net.connections:
                    node_nets.setdefault(prefix + node, []).append(name)
        for names in node_nets.values():
            for name in names[1:]:
                parent[find(name)] = find(names[0])

        self.nets = {}
        self.net_of = {}
        for name, (prefix, spef_net) in members.items():
            net = self.nets.setdefault(find(name), Net())
            net.members.append(name)
            self.net_of[name] = net
            net.capacitance += spef_net.capacitance
            net.resistors += [(prefix + first, prefix + second, value)
                              for first, second, value in spef_net.resistors]
            for kind, node, direction, cell in spef_net.connections:
                label = prefix + node
                if direction not in ("I", "O"):
                    self.problems.append(f"pin {label} has direction {direction}, which the check does not judge")
                    continue
                if (kind == "I" and cell == block) or (kind == "P" and prefix):
                    if len(node_nets[label]) < 2:
                        self.notes.add(f"{label}: a partition pin connected on one side only carries no load")
                    continue
                if kind == "I":
                    if cell not in cells:
                        self.problems.append(f"cell {cell} of {label} has no Liberty view")
                        continue
                    pin = label.rsplit("/", 1)[1]
                    if pin not in cells[cell].pins:
                        self.problems.append(f"pin {label} is not a pin of {cell} in its Liberty view")
                        continue
                drives = direction == "O" if kind == "I" else direction == "I"
                if drives:
                    net.drivers.append((label, cell if kind == "I" else None))
                    if net.name is None:
                        net.name = name
                else:
                    net.receivers.append((label, cell if kind == "I" else None))
        for name, (prefix, spef_net) in members.items():
            net = self.net_of[name]
            for other, value in spef_net.couplings:
                aggressor = self.net_of[prefix + other]
                if aggressor is not net:
                    net.couplings[id(aggressor)] = net.couplings.get(id(aggressor), 0.0) + value
        self.by_id = {id(net): net for net in self.nets.values()}
        for net in self.nets.values():
            net.name = net.name or net.members[0]
        self.instances = {}
        for net in self.nets.values():
            for label, cell in net.receivers:
                if cell is not None:
                    instance, pin = label.rsplit("/", 1)
                    self.instances.setdefault(instance, {})[pin] = net


def wire_resistance(net, start):
    """Resistance from the driver to the farthest receiver through the net's resistors, None where a receiver
    is not reached."""
    graph = {}
    for first, second, value in net.resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, value in graph.get(node, []):
            if here + value < distance.get(other, math.inf):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    farthest = 0.0
    for label, _ in net.receivers:
        if label not in distance:
            return None
        farthest = max(farthest, distance[label])
    return farthest


def holding_resistance(cell, pin, cells):
    for pattern_cell, pattern_pin, value, _ in HOLDING:
        if cell == pattern_cell and re.fullmatch(pattern_pin.replace("*", ".*"), pin):
            return value
    holding = cells[cell].pins[pin].holding if cell in cells and pin in cells[cell].pins else {}
    return max(holding.values()) if holding else None


# one mode

class Figure:
    __slots__ = ("net", "kind", "bar", "peak", "driver", "cell", "holding", "wire", "capacitance", "coupling",
                 "aggressors", "constant")

    def __init__(self, net):
        self.net = net
        self.aggressors = []
        self.constant = 0


def judge(design, session, cells, analog, problems):
    value = {}
    for net in design.nets.values():
        if len(net.drivers) == 1:
            label = net.drivers[0][0]
            value[id(net)] = session.drivers[label][3] if label in session.drivers else "X"
        else:
            value[id(net)] = "X"

    # clock and reset class, backwards through every input that can change its cell's output in this mode
    critical = set()
    queue = []
    for net in design.nets.values():
        for label, cell in net.receivers:
            pin = cells[cell].pins[label.rsplit("/", 1)[1]] if cell else None
            if pin is not None and (pin.clock or pin.asynchronous):
                critical.add(id(net))
                queue.append(net)
                break
    while queue:
        net = queue.pop()
        for label, cell in net.drivers:
            if cell is None or cells[cell].sequential:
                continue
            instance, output = label.rsplit("/", 1)
            inputs = design.instances.get(instance, {})
            states = {pin: value[id(other)] for pin, other in inputs.items()}
            for pin in passing_inputs(cells[cell], output, states):
                other = inputs.get(pin)
                if other is not None and id(other) not in critical:
                    critical.add(id(other))
                    queue.append(other)

    # aggressors: transition at the driver as a full ramp
    ramps = {}
    for net in design.nets.values():
        if value[id(net)] in ("0", "1") or len(net.drivers) != 1:
            continue
        label, cell = net.drivers[0]
        if label not in session.drivers:
            continue
        _, rise, fall, _, _ = session.drivers[label]
        if cell is None:
            cell = session.driving_cells.get(label, (None,))[0]
        library = cells[cell].library if cell in cells else None
        if library is None:
            continue
        full = [slew * library.derate / (library.span[edge][1] - library.span[edge][0])
                for edge, slew in (("rise", rise), ("fall", fall))]
        if min(full) > 0:
            ramps[id(net)] = min(full)
        elif label in session.sources:
            ramps[id(net)] = 0.0

    # the receiver's lane pins are analog, and no digital net may couple to them
    lanes = {id(net) for net in design.nets.values() if any(label in analog for label, _ in net.drivers)}
    for net in design.nets.values():
        for other_id, coupling in net.couplings.items():
            if other_id in lanes and id(net) not in lanes:
                problems.append(f"net {net.name} couples to the analog lane net {design.by_id[other_id].name} "
                                f"({coupling * 1000:.2f} fF)")

    figures = []
    missing_slew = {}
    for net in design.nets.values():
        if id(net) in lanes:
            continue
        figure = Figure(net)
        figure.kind = "clock/reset" if id(net) in critical else "other"
        figure.bar = CLOCK_RESET_BAR if id(net) in critical else OTHER_BAR
        if len(net.drivers) != 1:
            problems.append(f"net {net.name} has {len(net.drivers)} drivers")
            continue
        label, cell = net.drivers[0]
        figure.driver = label
        if cell is None:
            if label not in session.driving_cells:
                problems.append(f"input port {label} has no driving cell in the constraints")
                continue
            cell, pin = session.driving_cells[label]
        else:
            pin = label.rsplit("/", 1)[1]
        figure.cell = cell
        figure.holding = holding_resistance(cell, pin, cells)
        if figure.holding is None:
            problems.append(f"driver {label} ({cell}) has neither a load-dependent arc nor a stated holding resistance")
            continue
        wire = wire_resistance(net, label)
        if wire is None:
            problems.append(f"net {net.name}: a receiver is not joined to the driver by the parasitics' resistors")
            continue
        figure.wire = wire
        figure.capacitance = net.capacitance
        for receiver, receiver_cell in net.receivers:
            if receiver_cell is None:
                figure.capacitance += session.loads.get(receiver, 0.0)
            else:
                figure.capacitance += cells[receiver_cell].pins[receiver.rsplit("/", 1)[1]].capacitance
        figure.coupling = sum(net.couplings.values())
        resistance = figure.holding + figure.wire
        figure.peak = 0.0
        for other_id, coupling in net.couplings.items():
            if value[other_id] in ("0", "1"):
                figure.constant += 1
                continue
            if other_id not in ramps:
                other = design.by_id[other_id]
                missing_slew.setdefault(other.name, net.name)
                continue
            ramp = ramps[other_id]
            if ramp > 0:
                share = resistance * coupling / ramp * (1 - math.exp(-ramp / (resistance * figure.capacitance)))
            else:
                share = coupling / figure.capacitance
            figure.peak += share
            figure.aggressors.append((share, design.by_id[other_id].name))
        figure.aggressors.sort(reverse=True)
        figures.append(figure)
    for aggressor, victim in sorted(missing_slew.items())[:20]:
        problems.append(f"aggressor {aggressor} of {victim} has no slew from the timer")
    if len(missing_slew) > 20:
        problems.append(f"{len(missing_slew) - 20} more aggressors have no slew from the timer")
    return figures


RULES = """\
crosstalk_glitch: rule: peak = sum over aggressors of (R Cc / t) (1 - exp(-t / (R Cv))), as a fraction of the
crosstalk_glitch: rule:   supply, with every aggressor switching at once in one direction. R is the victim
crosstalk_glitch: rule:   driver's holding resistance (the weaker output state, from the slope of the fast
crosstalk_glitch: rule:   Liberty's transition tables against load, or the stated table) plus the wire's resistance
crosstalk_glitch: rule:   to the farthest receiver. Cv is the net's capacitance with pin loads, Cc the coupling to
crosstalk_glitch: rule:   one aggressor and t that aggressor's faster transition at its driver as a full ramp.
crosstalk_glitch: rule: a net held at 0 or 1 in the mode (case analysis and what it implies) is no aggressor.
crosstalk_glitch: rule: class clock/reset (bar 0.25): a net that feeds a clock pin or an asynchronous set or reset
crosstalk_glitch: rule:   pin, or an input of a combinational cell driving such a net, where flipping that input
crosstalk_glitch: rule:   alone can change the output with the cell's other inputs at their values in the mode
crosstalk_glitch: rule:   (an unknown input takes both). Sequential cells and macros stop the search.
crosstalk_glitch: rule: class other (bar 0.45): every other net.
crosstalk_glitch: rule: analog input ports are no victims or aggressors, and any coupling to them fails."""


def distribution(figures, kind):
    chosen = [figure for figure in figures if figure.kind == kind]
    if not chosen:
        return f"{kind}: no nets"
    bins = {}
    for figure in chosen:
        index = min(int(figure.peak / BIN), int(1 / BIN))
        bins[index] = bins.get(index, 0) + 1
    worst = max(chosen, key=lambda figure: figure.peak)
    counts = "  ".join(f"{index * BIN:.2f}-{(index + 1) * BIN:.2f}: {count}" for index, count in sorted(bins.items()))
    return f"{kind}: {len(chosen)} nets, worst {worst.peak:.3f} on {worst.net.name}; {counts}"


def write_figures(path, mode, figures):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "net", "class", "bar", "peak", "driver", "cell", "holding_kohm", "wire_kohm",
                         "net_pf", "coupling_pf", "aggressors", "constant_neighbours", "worst_aggressor",
                         "worst_share"])
        for figure in sorted(figures, key=lambda figure: -figure.peak):
            worst = figure.aggressors[0] if figure.aggressors else (0.0, "")
            writer.writerow([mode, figure.net.name, figure.kind, figure.bar, f"{figure.peak:.4f}", figure.driver,
                             figure.cell, f"{figure.holding:.3f}", f"{figure.wire:.4f}",
                             f"{figure.capacitance:.5f}", f"{figure.coupling:.5f}", len(figure.aggressors),
                             figure.constant, worst[1], f"{worst[0] / figure.peak if figure.peak else 0:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level judged, or the top read flat with --block")
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--top-signoff", help="the level's sign-off folder (default build/signoff/TOP)")
    parser.add_argument("--block", help="a hardened block read flat under each of its instances")
    parser.add_argument("--block-results")
    parser.add_argument("--block-stage")
    parser.add_argument("--block-signoff")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--libs", nargs="+", required=True, help="fast corner Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="the timer's command line, which runs a script")
    parser.add_argument("--analog", nargs="+", default=[], help="analog input ports, judged only for coupling")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one timer session")
    args = parser.parse_args()
    if not args.pnr:
        fail("no timer command (--pnr or PNR)")
    start = time.time()

    modes = dict(item.split("=", 1) for item in args.mode)
    top_signoff = args.top_signoff or os.path.join("build/signoff", args.top)
    netlists = [os.path.join(args.top_results, f"{args.stage}.v")]
    if args.block:
        block_stage = args.block_stage or args.stage
        netlists.insert(0, os.path.join(args.block_results, f"{block_stage}.v"))
    for path in [*netlists, *modes.values(), *args.libs]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # parasitics of the fast corner, as the flat timing check chooses them
    notes = set()
    top_spef = parasitics(args.top, args.top_results, "fast", notes, top_signoff, args.stage)
    if top_spef is None:
        fail(f"no fast corner parasitics of {args.top}")
    instances = []
    block_spef = None
    if args.block:
        block_signoff = args.block_signoff or os.path.join("build/signoff", args.block)
        block_spef = parasitics(args.block, args.block_results, "fast", notes, block_signoff, block_stage)
        if block_spef is None:
            fail(f"no fast corner parasitics of {args.block}")
        with open(netlists[-1]) as handle:
            instances = re.findall(rf"^\s*{args.block}\s+\\?(\S+)\s*\(", handle.read(), re.M)
        if not instances:
            fail(f"no instance of {args.block} in {netlists[-1]}")

    cells = {}
    for path in args.libs:
        for name, cell in read_library(path).cells.items():
            cells.setdefault(name, cell)
    top = read_spef(top_spef)
    copies = [("", top)]
    if block_spef:
        block = read_spef(block_spef)
        copies += [(f"{instance}/", block) for instance in instances]
    design = Design(copies, args.block, cells)
    parse_seconds = time.time() - start
    print(RULES)
    for cell, pin, value, source in HOLDING:
        print(f"crosstalk_glitch: rule: holding resistance of {cell} {pin}: {value} kohm ({source})")
    print(f"crosstalk_glitch: {args.top}{' with ' + str(len(instances)) + ' ' + args.block + ' flat' if args.block else ''}: "
          f"{len(design.nets)} nets from {top_spef}{' and ' + block_spef if block_spef else ''}")

    os.makedirs(args.work, exist_ok=True)
    problems = list(design.problems)
    offenders = []
    summary = []
    for mode, sdc in modes.items():
        session, seconds = run_session(args, mode, sdc, netlists, top_spef,
                                       [(instance, block_spef) for instance in instances])

        # the timer's netlist and the parasitics must describe the same nets
        spef_drivers = {label: cell for net in design.nets.values() for label, cell in net.drivers}
        for label, (cell, _, _, _, count) in session.drivers.items():
            if label not in spef_drivers and count > 1:
                problems.append(f"{mode}: net of {label} is loaded but has no parasitics")
            elif label in spef_drivers and cell != "port" and spef_drivers[label] != cell:
                problems.append(f"{mode}: {label} is {cell} in the netlist but {spef_drivers[label]} in the parasitics")
        unknown = [label for label in spef_drivers if label not in session.drivers]
        if unknown:
            problems.append(f"{mode}: {len(unknown)} drivers of the parasitics are not in the netlist, first {unknown[0]}")

        analysis = time.time()
        figures = judge(design, session, cells, set(args.analog), problems)
        write_figures(os.path.join(args.work, f"glitch_{mode}.csv"), mode, figures)
        print(f"crosstalk_glitch: {mode}: timer session {seconds:.0f} s, analysis {time.time() - analysis:.0f} s, "
              f"figures in {os.path.join(args.work, f'glitch_{mode}.csv')}")
        for kind in ("clock/reset", "other"):
            print(f"crosstalk_glitch: {mode}: {distribution(figures, kind)}")
        over = sorted((figure for figure in figures if figure.peak > figure.bar), key=lambda figure: -figure.peak)
        for figure in over:
            worst = ", ".join(f"{name} {share / figure.peak:.0%}" for share, name in figure.aggressors[:3])
            print(f"crosstalk_glitch: {mode}: over {figure.kind} bar {figure.bar}: {figure.peak:.3f} {figure.net.name} "
                  f"driver {figure.driver} ({figure.cell}, {figure.holding:.2f} + {figure.wire:.2f} kohm, "
                  f"{figure.capacitance * 1000:.1f} fF, coupling {figure.coupling * 1000:.1f} fF); worst: {worst}")
        offenders += [(mode, figure) for figure in over]
        summary.append(f"{mode} {len(over)} over, worst clock/reset "
                       f"{max([f.peak for f in figures if f.kind == 'clock/reset'] or [0]):.3f}, worst other "
                       f"{max([f.peak for f in figures if f.kind == 'other'] or [0]):.3f}")

    for note in sorted(design.notes)[:10]:
        print(f"crosstalk_glitch: note: {note}")
    if len(design.notes) > 10:
        print(f"crosstalk_glitch: note: {len(design.notes) - 10} more partition pins connected on one side only")
    for note in sorted(notes):
        print(f"crosstalk_glitch: note: {note}")
    for problem in problems[:30]:
        print(f"crosstalk_glitch: error: {problem}")
    elapsed = time.time() - start
    if problems:
        fail(f"{len(problems)} problems (first: {problems[0]}); {'; '.join(summary)}; {elapsed:.0f} s")
    if offenders:
        fail(f"{len(offenders)} nets over their bar (clock/reset {CLOCK_RESET_BAR}, other {OTHER_BAR}): "
             f"{'; '.join(summary)}; {elapsed:.0f} s")
    print(f"crosstalk_glitch: PASS {'; '.join(summary)}; read in {parse_seconds:.0f} s, {elapsed:.0f} s in all")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
