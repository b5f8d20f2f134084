#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import gzip
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

START = time.monotonic()


class TraceError(Exception):
    pass


def say(message):
    print(f"scan [{time.monotonic() - START:6.1f} s] {message}", flush=True)


# Boolean functions of Liberty

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise TraceError(f"unparsed function {text!r}")
    return tokens


def evaluate(text, values):
    """Value of a Liberty function for a map of names to 0 or 1."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            value = 1 - atom()
        elif token == "(":
            value = either()
            if take() != ")":
                raise TraceError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise TraceError(f"function {text!r} names {token}, which has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = atom()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= atom()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        raise TraceError(f"unparsed function {text!r}")
    return result


# Liberty cells

GROUP = re.compile(r'(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*\{')
# Some kit libraries end a simple attribute at the line's end, without a semicolon
SIMPLE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}\n]*?)[ \t]*(?:;|\n)')
COMPLEX = re.compile(r'(\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;')
SKIP = re.compile(r"\s+|\\\n|/\*.*?\*/", re.S)
KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch", "ff_bank", "latch_bank"}


def group_end(text, start):
    """Index after the brace that closes the group whose brace is at start - 1."""
    depth = 1
    for match in re.compile(r'[{}]|"(?:[^"\\]|\\[\s\S])*"').finditer(text, start):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise TraceError("unclosed Liberty group")


def parse_group(text, start, end):
    """Attributes and kept subgroups of one Liberty group body."""
    attributes = {}
    groups = []
    position = start
    while position < end:
        skipped = SKIP.match(text, position)
        if skipped and skipped.end() > position:
            position = skipped.end()
            continue
        if text[position] == "}":
            position += 1
            continue
        match = GROUP.match(text, position)
        if match:
            close = group_end(text, match.end())
            kind, name = match.group(1), match.group(2).strip().strip('"')
            if kind in KEPT_GROUPS:
                inner = parse_group(text, match.end(), close - 1)
                groups.append((kind, name, inner))
            position = close
            continue
        match = SIMPLE.match(text, position)
        if match:
            attributes[match.group(1)] = match.group(2).strip().strip('"')
            position = match.end()
            continue
        match = COMPLEX.match(text, position)
        if match:
            position = match.end()
            continue
        raise TraceError(f"unparsed Liberty text: {text[position:position + 60]!r}")
    return {"attributes": attributes, "groups": groups}


class Cell:
    """What the trace needs of one library cell."""

    def __init__(self, name, body, types):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = "clock_gating_integrated_cell" in body["attributes"]
        self.gate_clock_pin = None
        self.gate_output_pin = None
        for kind, pin_name, inner in body["groups"]:
            if kind == "pin":
                self._pin(pin_name, inner)
            elif kind == "bus":
                width = types.get(inner["attributes"].get("bus_type"))
                direction = inner["attributes"].get("direction")
                if width is None or direction is None:
                    raise TraceError(f"cell {name}: bus {pin_name} has no known type or direction")
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    self.pins[f"{pin_name}[{bit}]"] = direction
            elif kind in ("ff", "latch"):
                names = [part.strip() for part in pin_name.split(",")]
                self.state = {"kind": kind, "names": names, **inner["attributes"]}
            elif kind in ("ff_bank", "latch_bank"):
                raise TraceError(f"cell {name}: {kind} is not handled")

    def _pin(self, pin_name, inner):
        attributes = inner["attributes"]
        direction = attributes.get("direction")
        if direction is None:
            raise TraceError(f"cell {self.name}: pin {pin_name} has no direction")
        if direction == "internal":
            return
        for single in pin_name.split(","):
            single = single.strip()
            self.pins[single] = direction
            if "function" in attributes:
                self.functions[single] = attributes["function"]
            if attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock_pin = single
            if attributes.get("clock_gate_out_pin") == "true":
                self.gate_output_pin = single

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def classify(self, scan_in_pin, scan_enable_pin):
        """Sort the cell into buffer, inverter, constant, flop, scan flop, clock gate or other."""
        self.kind = "other"
        self.inverts = False
        inputs, outputs = self.inputs(), self.outputs()
        if self.clock_gate:
            if not self.gate_clock_pin or not self.gate_output_pin:
                raise TraceError(f"clock gate {self.name} marks no clock or output pin")
            self.kind = "clock_gate"
            return
        if self.state and self.state["kind"] == "ff":
            self._classify_flop(scan_in_pin, scan_enable_pin)
            return
        if self.state:
            self.kind = "latch"
            return
        if len(outputs) == 1 and outputs[0] in self.functions:
            function = self.functions[outputs[0]]
            if not inputs and function.strip() in ("0", "1"):
                self.kind = "constant"
            elif len(inputs) == 1:
                low = evaluate(function, {inputs[0]: 0})
                high = evaluate(function, {inputs[0]: 1})
                if low != high:
                    self.kind = "inverter" if low else "buffer"
                    self.inverts = bool(low)

    def _classify_flop(self, scan_in_pin, scan_enable_pin):
        state = self.state
        names = state["names"]
        clocked_on = state.get("clocked_on", "")
        next_state = state.get("next_state")
        if next_state is None:
            raise TraceError(f"flop {self.name} has no next_state")
        clock_pins = [pin for pin in self.inputs() if re.search(rf"\b{pin}\b", clocked_on)]
        if len(clock_pins) != 1:
            raise TraceError(f"flop {self.name}: clocked_on {clocked_on!r} is not one pin")
        self.clock_pin = clock_pins[0]
        self.falling = evaluate(clocked_on, {self.clock_pin: 0}) == 1
        self.output_pin = next(pin for pin in self.outputs() if pin in self.functions)
        data_pins = [pin for pin in self.inputs() if pin != self.clock_pin]
        self.data_pin = "D" if "D" in data_pins else (data_pins[0] if data_pins else None)
        self.kind = "flop"
        if scan_in_pin not in data_pins or scan_enable_pin not in data_pins:
            return

        # Find the output value for each scan input value with scan enable high
        seen = set()
        rest = [pin for pin in data_pins if pin not in (scan_in_pin, scan_enable_pin)]
        for others in range(2 ** len(rest)):
            values = {}
            for index, pin in enumerate(rest):
                values[pin] = (others >> index) & 1
            values[scan_enable_pin] = 1
            for scan_value in (0, 1):
                values[scan_in_pin] = scan_value
                stored = evaluate(next_state, values)
                output = evaluate(self.functions[self.output_pin],
                                  {names[0]: stored, names[-1]: 1 - stored} if len(names) > 1 else {names[0]: stored})
                seen.add((scan_value, output))
        if seen == {(0, 0), (1, 1)}:
            self.inverts = False
        elif seen == {(0, 1), (1, 0)}:
            self.inverts = True
        else:
            raise TraceError(f"flop {self.name}: {scan_enable_pin} high does not select {scan_in_pin}")
        self.kind = "scan_flop"


def read_liberty(paths, wanted, scan_in_pin, scan_enable_pin):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            stop = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and stop:
                types[match.group(1)] = (int(start.group(1)), int(stop.group(1)))
        found = 0
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            close = group_end(text, match.end())
            cell = Cell(name, parse_group(text, match.end(), close - 1), types)
            cell.classify(scan_in_pin, scan_enable_pin)
            cells[name] = cell
            found += 1
        say(f"read {found} cells from {os.path.basename(path)}")
    return cells


# Netlists

class Netlist:
    """A flat level: instances with their pin nets, and the top's ports."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a port's or a constant's name for the joined net
        if second in self.ports or second.startswith("1'b"):
            first, second = second, first
        self.aliases[second] = first


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_verilog(path, top_name):
    """Read a flat structural netlist: ports, wires, assigns and cell instances of the top module."""
    with open(path) as handle:
        text = handle.read()
    statements = []
    current = []
    for token in verilog_tokens(text):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
        else:
            current.append(token)

    netlist = Netlist()
    ranges = {}
    inside = False
    for words in statements:
        if not words:
            continue
        if words[0] == "module":
            inside = words[1] == top_name
            if inside:
                netlist.top = top_name
            continue
        if not inside:
            continue
        if words[0] == "endmodule":
            inside = False
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            kind = words[0]
            rest = words[1:]
            if rest and rest[0] == "wire":
                rest = rest[1:]
            bounds = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                left, right = int(rest[1]), int(rest[3])
                bounds = (left, right)
                rest = rest[close + 1:]
            for name in [word for word in rest if word != ","]:
                if bounds:
                    ranges[name] = bounds
                if kind != "wire":
                    for bit in expand_name(name, ranges):
                        netlist.ports[bit] = kind
            continue
        if words[0] == "assign":
            equal = words.index("=")
            left = expand(words[1:equal], ranges)
            right = expand(words[equal + 1:], ranges)
            if len(left) != len(right):
                raise TraceError(f"{path}: assign of unequal widths: {' '.join(words[:12])}")
            for first, second in zip(left, right):
                netlist.join(first, second)
            continue
        if words[0] in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "timescale"):
            raise TraceError(f"{path}: unexpected statement {' '.join(words[:6])}")
        master, name = words[0], words[1]
        if name == "#":
            raise TraceError(f"{path}: parameters on instance of {master} are not handled")
        pins = {}
        position = 2
        if words[position] != "(":
            raise TraceError(f"{path}: unparsed instance {' '.join(words[:8])}")
        body = words[position + 1:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise TraceError(f"{path}: instance {name} connects by order, which is not handled")
            pin = body[index + 1]
            depth = 0
            start = index + 2
            for cursor in range(start, len(body)):
                if body[cursor] == "(":
                    depth += 1
                elif body[cursor] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            expression = body[start + 1:cursor]
            pins[pin] = expand(expression, ranges) if expression else []
            index = cursor + 1
        netlist.instances[name] = {"master": master, "pins": pins}
    if netlist.top is None:
        raise TraceError(f"{path}: no module {top_name}")
    return netlist


def expand_name(name, ranges):
    if name in ranges:
        left, right = ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{bit}]" for bit in range(left, right + step, step)]
    return [name]


def expand(words, ranges):
    """Bits of a net expression, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            bits += constant_bits(word)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            close = words.index("]", index)
            inside = words[index + 2:close]
            if len(inside) == 1:
                bits.append(f"{word}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                left, right = int(inside[0]), int(inside[2])
                step = -1 if left >= right else 1
                bits += [f"{word}[{bit}]" for bit in range(left, right + step, step)]
            else:
                raise TraceError(f"unparsed select {' '.join(words[index:close + 1])}")
            index = close + 1
            continue
        bits += expand_name(word, ranges)
        index += 1
    return bits


def read_def(path):
    """Read a placed DEF into the same form, by the project's DEF reader."""
    from def_reader import Design

    design = Design(path)
    netlist = Netlist()
    netlist.top = re.search(r"^DESIGN\s+(\S+)", open(path).read(), re.M).group(1)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            raise TraceError(f"{path}: pin {name} has no direction")
        netlist.ports[name] = direction
    for name, component in design.components.items():
        netlist.instances[name] = {"master": component["master"], "pins": {}}
    for net, members in design.nets.items():
        for instance, pin in members:
            if instance == "PIN":
                netlist.join(net, pin)
            elif instance not in netlist.instances:
                raise TraceError(f"{path}: net {net} names no component {instance}")
            else:
                netlist.instances[instance]["pins"][pin] = [net]
    return netlist


# Connectivity

class Design:
    """Drivers and loads of every net, with the cells and hardened partitions behind them."""

    def __init__(self, netlist, cells, partitions, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.partitions = partitions
        self.scan_enable = scan_enable
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for bit, direction in netlist.ports.items():
            net = netlist.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            elif direction == "output":
                self.loads.setdefault(net, []).append(("port", bit))
        for name, instance in netlist.instances.items():
            directions = self.directions(name)
            for pin, bits in instance["pins"].items():
                pin_bits = self.pin_bits(name, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    net = netlist.find(net)
                    if pin_bit not in directions:
                        raise TraceError(f"instance {name} ({instance['master']}) has no pin {pin_bit}")
                    self.pin_net[(name, pin_bit)] = net
                    if directions[pin_bit] == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.clock_cache = {}

    def master(self, name):
        return self.netlist.instances[name]["master"]

    def directions(self, name):
        master = self.master(name)
        if master in self.partitions:
            return self.partitions[master]["ports"]
        if master in self.cells:
            return self.cells[master].pins
        if self.netlist.instances[name]["pins"]:
            raise TraceError(f"no library cell or partition {master} (instance {name})")
        return {}

    def pin_bits(self, name, pin, width):
        directions = self.directions(name)
        if width == 1 and pin in directions:
            return [pin]
        if width == 1 and f"{pin}[0]" in directions and f"{pin}[1]" not in directions:
            return [f"{pin}[0]"]
        return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]

    def cell(self, name):
        return self.cells.get(self.master(name))

    def net_of(self, name, pin):
        return self.pin_net.get((name, pin))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if len(found) > 1:
            raise TraceError(f"net {net} has {len(found)} drivers")
        if not found:
            return None
        return found[0]

    def through_buffers(self, net):
        """The driver of a net behind buffers and inverters, with the inversion on the way."""
        inverted = False
        for _ in range(10000):
            driver = self.driver(net)
            if driver is None or driver[0] in ("port", "constant"):
                return driver, inverted
            name, pin = driver
            cell = self.cell(name)
            if cell is None or cell.kind not in ("buffer", "inverter"):
                return driver, inverted
            inverted ^= cell.inverts
            net = self.net_of(name, cell.inputs()[0])
            if net is None:
                return None, inverted
        raise TraceError(f"net {net} is driven round a loop of buffers")

    def clock_of(self, name):
        """Root port, edge and gating of the clock at an instance's clock pin."""
        if name in self.clock_cache:
            return self.clock_cache[name]
        cell = self.cell(name)
        net = self.net_of(name, cell.clock_pin)
        falling = cell.falling
        gated = False
        result = None
        for _ in range(1000):
            if net is None:
                result = ("unconnected", falling, gated)
                break
            driver, inverted = self.through_buffers(net)
            falling ^= inverted
            if driver is None:
                result = ("undriven", falling, gated)
                break
            if driver[0] == "port":
                result = (driver[1], falling, gated)
                break
            if driver[0] == "constant":
                result = ("tied", falling, gated)
                break
            gate = self.cell(driver[0])
            if gate is not None and gate.kind == "clock_gate":
                gated = True
                net = self.net_of(driver[0], gate.gate_clock_pin)
                continue
            raise TraceError(f"clock of {name} comes from {self.master(driver[0])} {driver[0]}, "
                             "which is neither a buffer, an inverter nor a clock gate")
        self.clock_cache[name] = result
        return result

    def flop_source(self, name):
        """The flop that feeds a flop's data pin through buffers alone, if any."""
        pin = self.cell(name).data_pin
        net = self.net_of(name, pin) if pin else None
        if net is None:
            return None
        driver, _ = self.through_buffers(net)
        if driver is None or driver[0] in ("port", "constant"):
            return None
        source = self.cell(driver[0])
        if source is not None and source.kind in ("flop", "scan_flop"):
            return driver[0]
        return None

    def first_stage(self, name):
        """A flop that samples a flop of another clock on every edge.

        A flop behind a clock gate loads held data when a handshake says that
        it is stable, so it is a capture register, not a synchronizer.
        """
        source = self.flop_source(name)
        if source is None:
            return False
        clock, _, gated = self.clock_of(name)
        return not gated and self.clock_of(source)[0] != clock

    def synchronizer_stage(self, name):
        if self.first_stage(name):
            return "first"
        source = self.flop_source(name)
        if source is not None and self.first_stage(source):
            return "second"
        return None

    def tied(self, name, pin):
        net = self.net_of(name, pin)
        if net is None:
            return True
        driver, _ = self.through_buffers(net)
        if driver is None:
            return False
        if driver[0] == "constant":
            return True
        cell = self.cell(driver[0]) if driver[0] != "port" else None
        return cell is not None and cell.kind == "constant"

    def scan_enable_ok(self, name, pin):
        net = self.net_of(name, pin)
        if net is None:
            return False
        driver, inverted = self.through_buffers(net)
        return driver == ("port", self.scan_enable) and not inverted


# Chains

def next_stages(design, net, scan_in_pin, scan_out):
    """Ends reached from a net through buffers and inverters: scan inputs of flops and partitions, scan outputs."""
    ends = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            if load[0] == "port":
                if re.fullmatch(rf"{scan_out}\[\d+\]", load[1]):
                    ends.append(("port", load[1], inverted))
                continue
            name, pin = load
            master = design.master(name)
            if master in design.partitions:
                match = re.fullmatch(rf"{design.partitions[master]['scan_in']}\[(\d+)\]", pin)
                if match:
                    ends.append(("partition", (name, int(match.group(1))), inverted))
                continue
            cell = design.cell(name)
            if cell is None:
                continue
            if cell.kind == "scan_flop" and pin == scan_in_pin:
                ends.append(("flop", name, inverted))
            elif cell.kind in ("buffer", "inverter"):
                output = design.net_of(name, cell.outputs()[0])
                if output is not None:
                    frontier.append((output, inverted ^ cell.inverts))
    return ends


def trace_chain(design, index, args):
    scan_in_port = f"{args.scan_in}[{index}]"
    scan_out_port = f"{args.scan_out}[{index}]"
    net = design.netlist.find(scan_in_port)
    inverted = False
    length = 0
    clocks = {}
    members = []
    errors = []
    on_chain = set()
    while True:
        ends = next_stages(design, net, args.scan_in_pin, args.scan_out)
        if not ends:
            last = members[-1]["name"] if members else scan_in_port
            errors.append(f"chain {index} is cut after {last}: net {net} reaches no scan input or {args.scan_out} port")
            break
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            errors.append(f"chain {index} forks at net {net} into {names}")
            break
        kind, target, path_inverted = ends[0]
        inverted ^= path_inverted
        if kind == "port":
            if target != scan_out_port:
                errors.append(f"chain {index} ends at {target}, not at {scan_out_port}")
            break
        if kind == "partition":
            instance, chain = target
            master = design.master(instance)
            inner = design.partitions[master]["chains"].get(chain)
            if inner is None:
                errors.append(f"chain {index} enters {instance} at a chain that the partition lacks ({chain})")
                break
            clock_net = design.net_of(instance, inner["clock"])
            driver, clock_inverted = design.through_buffers(clock_net) if clock_net else (None, False)
            clock = driver[1] if driver and driver[0] == "port" else "unknown"
            clocks[clock] = clocks.get(clock, 0) + inner["length"]
            length += inner["length"]
            inverted ^= inner["inverted"]
            members.append({"name": f"{instance}/{design.partitions[master]['scan_in']}[{chain}]",
                            "partition": instance, "chain": chain, "length": inner["length"], "clock": clock})
            net = design.net_of(instance, f"{design.partitions[master]['scan_out']}[{chain}]")
            if net is None:
                errors.append(f"chain {index}: {instance} chain {chain} has no scan output net")
                break
            continue
        name = target
        if name in on_chain:
            errors.append(f"chain {index} comes back to {name}")
            break
        on_chain.add(name)
        cell = design.cell(name)
        clock, falling, _ = design.clock_of(name)
        clocks[clock] = clocks.get(clock, 0) + 1
        if falling:
            errors.append(f"chain {index}: {name} shifts on the falling edge of {clock}")
        if not design.scan_enable_ok(name, args.scan_enable_pin):
            errors.append(f"chain {index}: {name} has its {args.scan_enable_pin} pin off {args.scan_enable}")
        stage = design.synchronizer_stage(name)
        if stage:
            errors.append(f"chain {index}: {name} is a {stage} synchronizer stage")
        length += 1
        inverted ^= cell.inverts
        members.append({"name": name, "clock": clock})
        net = design.net_of(name, cell.output_pin)
        if net is None:
            errors.append(f"chain {index}: {name} drives no net from {cell.output_pin}")
            break
    if len(clocks) > 1:
        errors.append(f"chain {index} holds flops of several clocks: "
                      + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))
    clock = next(iter(clocks)) if len(clocks) == 1 else "mixed"
    return {"index": index, "length": length, "inverted": inverted, "clock": clock,
            "clocks": clocks, "members": members}, errors, on_chain


def load_partitions(specs):
    partitions = {}
    for spec in specs:
        master, _, path = spec.partition("=")
        with open(path) as handle:
            trace = json.load(handle)
        if trace.get("errors"):
            raise TraceError(f"partition {master}: its own trace {path} failed")
        partitions[master] = {
            "ports": trace["ports"],
            "scan_in": trace["scan_in"],
            "scan_out": trace["scan_out"],
            "chains": {chain["index"]: {"length": chain["length"], "inverted": chain["inverted"],
                                        "clock": chain["clock"]} for chain in trace["chains"]},
        }
        say(f"partition {master}: {len(partitions[master]['chains'])} chains from {path}")
    return partitions


def trace(args):
    say(f"reading {args.netlist}")
    if args.netlist.endswith(".def"):
        netlist = read_def(args.netlist)
    else:
        netlist = read_verilog(args.netlist, args.top)
    say(f"{netlist.top}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    partitions = load_partitions(args.partition)
    wanted = {instance["master"] for instance in netlist.instances.values()} - set(partitions)
    cells = read_liberty(args.liberty, wanted, args.scan_in_pin, args.scan_enable_pin)
    design = Design(netlist, cells, partitions, args.scan_enable)

    chain_count = sum(1 for bit in netlist.ports if re.fullmatch(rf"{args.scan_in}\[\d+\]", bit))
    outputs = sum(1 for bit in netlist.ports if re.fullmatch(rf"{args.scan_out}\[\d+\]", bit))
    errors = []
    if chain_count == 0 or chain_count != outputs:
        errors.append(f"{chain_count} {args.scan_in} bits against {outputs} {args.scan_out} bits")
    if args.chains is not None and chain_count != args.chains:
        errors.append(f"{chain_count} chains where {args.chains} are expected")

    expected_clocks = {int(index): clock for index, clock in (pair.split("=") for pair in args.expect_clock)}

    # Chains 4k+c of a level with numbered partitions run through chain c of partition k
    numbered = 0
    per_partition = 0
    if args.partition_prefix:
        instances = [name for name, instance in netlist.instances.items()
                     if instance["master"] in partitions and name.startswith(args.partition_prefix)]
        if not instances:
            errors.append(f"no partition instance is named {args.partition_prefix}N")
        else:
            per_partition = len(partitions[netlist.instances[instances[0]]["master"]]["chains"])
            numbered = len(instances) * per_partition
    chains = []
    stitched = set()
    for index in range(chain_count):
        chain, chain_errors, on_chain = trace_chain(design, index, args)
        crossed = [(member["partition"], member["chain"]) for member in chain["members"] if "partition" in member]
        if args.partition_prefix and index < numbered:
            wanted = (f"{args.partition_prefix}{index // per_partition}", index % per_partition)
            if crossed != [wanted]:
                chain_errors.append(f"chain {index} passes through {crossed or 'no partition'}, "
                                    f"where {wanted[0]} chain {wanted[1]} is expected")
        elif args.partition_prefix and crossed:
            chain_errors.append(f"chain {index} of the level itself passes through {crossed}")
        if index in expected_clocks and chain["clock"] != expected_clocks[index]:
            chain_errors.append(f"chain {index} runs on {chain['clock']}, where {expected_clocks[index]} is expected")
        chains.append(chain)
        errors += chain_errors
        stitched |= on_chain
        partition_note = "".join(f", through {member['partition']} chain {member['chain']}"
                                 for member in chain["members"] if "partition" in member)
        say(f"chain {index}: {chain['length']} flops, clock {chain['clock']}, "
            f"{'inverted' if chain['inverted'] else 'not inverted'}{partition_note}"
            + (f", faults {len(chain_errors)}" if chain_errors else ""))

    # Account for every scan flop: on a chain, or a spare with every input tied
    spares = []
    unstitched = []
    for name, instance in netlist.instances.items():
        cell = design.cell(name)
        if cell is None or cell.kind != "scan_flop" or name in stitched:
            continue
        if all(design.tied(name, pin) for pin in cell.inputs()):
            spares.append(name)
        else:
            unstitched.append(name)
    if unstitched:
        errors.append(f"{len(unstitched)} scan flops are on no chain: {' '.join(unstitched[:6])}")
    plain = sum(1 for name in netlist.instances if (design.cell(name) is not None
                                                     and design.cell(name).kind == "flop"))
    say(f"{len(stitched)} scan flops on chains, {len(spares)} spare scan flops with tied inputs, "
        f"{plain} flops without scan")

    # Gather port widths, also for a DEF, which lists bits alone
    ports = dict(netlist.ports)
    port_ranges = {}
    for bit in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            name, index = match.group(1), int(match.group(2))
            low, high = port_ranges.get(name) or (index, index)
            port_ranges[name] = (min(low, index), max(high, index))
        else:
            port_ranges[bit] = None
    port_ranges = {name: (bounds[1], bounds[0]) if bounds else None for name, bounds in port_ranges.items()}
    result = {
        "top": netlist.top,
        "netlist": args.netlist,
        "scan_in": args.scan_in,
        "scan_out": args.scan_out,
        "scan_enable": args.scan_enable,
        "ports": ports,
        "port_ranges": port_ranges,
        "chains": [{key: chain[key] for key in ("index", "length", "inverted", "clock", "clocks")}
                   for chain in chains],
        "scan_flops": len(stitched),
        "spare_scan_flops": len(spares),
        "plain_flops": plain,
        "errors": errors,
    }
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(args.output, "chains.txt"), "w") as handle:
        for chain in chains:
            for position, member in enumerate(chain["members"]):
                handle.write(f"{chain['index']}\t{position}\t{member['clock']}\t{member['name']}\n")
    say(f"wrote {args.output}/chains.json and chains.txt")

    for error in errors[:40]:
        say(f"FAULT {error}")
    if len(errors) > 40:
        say(f"FAULT and {len(errors) - 40} more")
    if errors:
        say(f"FAIL {netlist.top}: {len(errors)} faults in the scan chains")
        sys.exit(1)
    say(f"PASS {netlist.top}: {chain_count} chains traced")


# Bench inputs

def bench(args):
    with open(args.trace) as handle:
        result = json.load(handle)
    if result["errors"]:
        raise TraceError(f"{args.trace} holds faults; the bench needs a clean trace")
    chains = result["chains"]
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if result["ports"].get(clock) != "input":
            raise TraceError(f"chain clock {clock} is no input of {result['top']}")
    os.makedirs(args.output, exist_ok=True)

    # Write the chain table that the bench includes
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(chain["inverted"])) for chain in chains) + "};",
        "localparam int CLOCK [CHAINS] = '{" + ", ".join(str(clocks.index(chain["clock"])) for chain in chains) + "};",
        "localparam string CLOCK_NAME [CLOCKS] = '{" + ", ".join(f'"{clock}"' for clock in clocks) + "};",
        f'localparam string LEVEL = "{result["top"]}";',
    ]
    with open(os.path.join(args.output, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the wrapper: clocks and scan ports connected, every other input held low
    ranges = result["port_ranges"]
    connections = []
    for port, bounds in ranges.items():
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        direction = result["ports"][f"{port}[{bounds[1]}]" if bounds else port]
        if port in clocks:
            value = f"clocks[{clocks.index(port)}]"
        elif port == result["scan_enable"]:
            value = "scan_en"
        elif port == result["scan_in"]:
            value = "scan_in"
        elif port == result["scan_out"]:
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    chain_count = len(chains)
    text = [
        "// Scan wrapper",
        "",
        "module scan_dut (",
        f"  input  logic [{len(clocks) - 1}:0] clocks,",
        "  input  logic scan_en,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out",
        ");",
        "",
        f"  {result['top']} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    with open(os.path.join(args.output, "scan_dut.sv"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    say(f"bench inputs for {result['top']}: {chain_count} chains on {' '.join(clocks)}, in {args.output}")


# Simulation models of cells that the kit's Verilog lacks

def models(args):
    defined = {}
    for path in args.kit + args.extra + args.netlist:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            defined.setdefault(name, [(port, directions.get(port, "inout")) for port in ports])
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(|;)", text, re.M):
            defined.setdefault(match.group(1), [])
    used = set()
    for path in args.netlist:
        with open(path) as handle:
            for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", handle.read(), re.M):
                used.add(match.group(1))
    used -= {"module", "input", "output", "wire", "assign", "endmodule"}
    twins = [pair.split("=") for pair in args.twin]
    written = []
    missing = []
    lines = ["// Cell twins", ""]
    for name in sorted(used):
        if name in defined:
            continue
        twin = None
        for suffix, replacement in twins:
            if name.endswith(suffix) and name[: -len(suffix)] + replacement in defined:
                twin = name[: -len(suffix)] + replacement
        if twin is None:
            missing.append(name)
            continue
        ports = defined[twin]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
        lines.append("")
        written.append(name)
    if missing:
        raise TraceError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:10])}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"{len(written)} cell twins in {args.output}, {len(used)} masters in use")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift bench's inputs.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("trace", help="trace every chain of a placed netlist or DEF")
    run.add_argument("netlist", help="flat Verilog netlist or DEF")
    run.add_argument("--top", required=True)
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--partition", action="append", default=[], help="MASTER=chains.json of a hardened partition")
    run.add_argument("--chains", type=int, help="number of chains expected")
    run.add_argument("--expect-clock", nargs="*", default=[], help="INDEX=CLOCK of chains whose clock is known")
    run.add_argument("--partition-prefix", help="name of partition instances before their number")
    run.add_argument("--scan-in", default="scan_in")
    run.add_argument("--scan-out", default="scan_out")
    run.add_argument("--scan-enable", default="scan_en")
    run.add_argument("--scan-in-pin", default="SI")
    run.add_argument("--scan-enable-pin", default="SE")
    run.add_argument("--output", required=True)
    run.set_defaults(action=trace)

    write = commands.add_parser("bench", help="write the chain table and wrapper for the shift bench")
    write.add_argument("trace")
    write.add_argument("--output", required=True)
    write.set_defaults(action=bench)

    cells = commands.add_parser("models", help="write twins of cells that no model file defines")
    cells.add_argument("--netlist", nargs="+", required=True)
    cells.add_argument("--kit", nargs="+", required=True)
    cells.add_argument("--extra", nargs="*", default=[])
    cells.add_argument("--twin", nargs="*", default=[], help="SUFFIX=SUFFIX of a same-function cell")
    cells.add_argument("--output", required=True)
    cells.set_defaults(action=models)

    args = parser.parse_args()
    try:
        args.action(args)
    except (TraceError, OSError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
