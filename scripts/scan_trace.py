#!/usr/bin/env python3
"""Scan chain tracing for the shift simulation"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{},;.:=#@*+\-~&|^!?<>/%])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}
DIRECTIONS = {"input", "output", "inout"}
GATES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not"}


class NetlistError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Netlist reading

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: file ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind == "name":
            return value
        self.index -= 1
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.index -= 1
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def skip_to(self, terminator):
        depth = 0
        while True:
            value = self.take()[1]
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == terminator and depth <= 0:
                return

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            kind, value, _ = self.peek()
            if value == "module":
                found.append(self.module())
            elif kind == "directive":
                self.take()
                if value in ("`timescale", "`define", "`include", "`default_nettype"):
                    line = self.tokens[self.index - 1][2]
                    while self.peek()[0] != "end" and self.peek()[2] == line:
                        self.take()
                elif value in ("`ifdef", "`ifndef", "`elsif"):
                    self.take()
            else:
                self.fail(f"unexpected {value!r} outside a module")
        return found

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bus = None
        if self.peek()[1] == "[":
            bus = self.range()
        while True:
            name = self.identifier()
            if bus is not None:
                module.ranges[name] = bus
            if keyword in DIRECTIONS:
                module.direction[name] = keyword
            if self.peek()[1] == ";":
                self.take()
                return
            self.take(",")

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    keyword = self.take()[1]
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    bus = self.range() if self.peek()[1] == "[" else None
                    name = self.identifier()
                    module.direction[name] = keyword
                    if bus is not None:
                        module.ranges[name] = bus
                else:
                    name = self.identifier()
                module.ports.append(name)
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, line))
            elif kind in ("name", "escaped"):
                module.instances.append(self.instance())
            else:
                self.fail(f"unexpected {value!r} in module {module.name}")

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        line = self.peek()[2]
        instance = Instance(cell, self.identifier(), line)
        if self.peek()[1] == "[":
            self.fail("instance arrays are not read")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = None
            if self.peek()[1] != ")":
                expression = self.expression()
            self.take(")")
            instance.connections[pin] = expression
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                if self.peek()[1] == "}":
                    self.take()
                    return ("concat", parts)
                self.take(",")
        if kind == "number":
            self.take()
            return ("const", value.replace(" ", ""))
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.integer()
            self.take("]")
            return ("select", name, msb, lsb)
        return ("net", name)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        for digit in digits:
            bits += digit * 4 if digit in "xz?" else format(int(digit, 16), "04b")
    elif base == "o":
        for digit in digits:
            bits += digit * 3 if digit in "xz?" else format(int(digit, 8), "03b")
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expand(module, expression):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(module, part))
        return bits
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "select":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.port_bits(expression[1])


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is also defined in {modules[module.name].path}")
            modules[module.name] = module
    return modules


# Cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.gates = []
        self.kind = "logic"
        self.inverting = False
        self.falling = False
        self.data = None
        self.scan_in = None
        self.scan_enable = None
        self.clock = None
        self.test = None
        self.output = None
        self.constant = None


MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
MODEL_DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
MODEL_PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|buf|not|altos_\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", re.M)


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.groups()
            cell = Cell(name)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            ansi = re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", header)
            for direction, _, msb, lsb, port in ansi:
                (cell.outputs if direction == "output" else cell.inputs).append(port)
                if msb:
                    cell.ranges[port] = (int(msb), int(lsb))
            for direction, _, msb, lsb, names in MODEL_DIRECTION.findall(body):
                for port in re.findall(r"\w+", names):
                    (cell.outputs if direction == "output" else cell.inputs).append(port)
                    if msb:
                        cell.ranges[port] = (int(msb), int(lsb))
            for primitive, arguments in MODEL_PRIMITIVE.findall(body):
                nets = [argument.strip() for argument in arguments.split(",")]
                cell.gates.append((primitive, nets))
            classify(cell)
            cells[name] = cell
    return cells


class Evaluator:
    """Three-valued evaluation of a cell model's gate network"""

    def __init__(self, cell):
        self.cell = cell
        self.driver = {}
        for primitive, nets in cell.gates:
            if primitive in ("buf", "not"):
                for net in nets[:-1]:
                    self.driver[self.pin(net)] = (primitive, [self.pin(nets[-1])])
            elif primitive in GATES:
                self.driver[self.pin(nets[0])] = (primitive, [self.pin(net) for net in nets[1:]])
            else:
                self.driver[self.pin(nets[0])] = ("state", [])

    def pin(self, net):
        if net.startswith("delayed_") and net[8:] in self.cell.inputs:
            return net[8:]
        return net

    def value(self, net, inputs, state, depth=0):
        if depth > 64:
            return None
        if net in inputs:
            return inputs[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in state:
            return state[net]
        if net not in self.driver:
            return None
        primitive, sources = self.driver[net]
        if primitive == "state":
            return None
        values = [self.value(source, inputs, state, depth + 1) for source in sources]
        return combine(primitive, values)

    def source_parity(self, net, target):
        parity = 0
        while net != target:
            if net not in self.driver or self.driver[net][0] not in ("buf", "not"):
                return None
            primitive, sources = self.driver[net]
            parity ^= primitive == "not"
            net = sources[0]
        return parity


def combine(primitive, values):
    if primitive == "buf":
        return values[0]
    if primitive == "not":
        return None if values[0] is None else 1 - values[0]
    if primitive in ("and", "nand"):
        result = 0 if 0 in values else (None if None in values else 1)
    elif primitive in ("or", "nor"):
        result = 1 if 1 in values else (None if None in values else 0)
    else:
        result = None if None in values else sum(values) % 2
    if primitive in ("nand", "nor", "xnor") and result is not None:
        result = 1 - result
    return result


def classify(cell):
    if not cell.gates:
        cell.kind = "macro" if cell.outputs else "physical"
        return
    evaluator = Evaluator(cell)
    storage = [(primitive, nets) for primitive, nets in cell.gates
               if primitive.startswith("altos_") and not primitive.endswith("_err")]

    # Buffers, inverters and ties
    if not storage and len(cell.outputs) == 1:
        output = cell.outputs[0]
        if not cell.inputs:
            cell.kind = "tie"
            cell.output = output
            cell.constant = evaluator.value(output, {}, {})
            return
        if len(cell.inputs) == 1:
            source = cell.inputs[0]
            low = evaluator.value(output, {source: 0}, {})
            high = evaluator.value(output, {source: 1}, {})
            if (low, high) in ((0, 1), (1, 0)):
                cell.kind = "buffer"
                cell.data = source
                cell.output = output
                cell.inverting = low == 1
        return
    if len(storage) != 1 or len(cell.outputs) != 1:
        return
    primitive, nets = storage[0]
    state_net = evaluator.pin(nets[0])
    clock_net = evaluator.pin(nets[2])
    data_net = evaluator.pin(nets[3])
    output = cell.outputs[0]
    clocks = [pin for pin in cell.inputs if evaluator.source_parity(clock_net, pin) is not None]

    # Integrated clock gates: a latch whose output opens an AND with the clock
    if primitive.startswith("altos_latch") and len(clocks) == 1:
        clock = clocks[0]
        passes = all(evaluator.value(output, {clock: level}, {state_net: 1}) == level for level in (0, 1))
        blocks = evaluator.value(output, {clock: 1}, {state_net: 0}) == 0
        tests = [pin for pin in cell.inputs if pin != clock and evaluator.value(data_net, {pin: 1}, {}) == 1]
        if passes and blocks and tests:
            cell.kind = "clock_gate"
            cell.clock = clock
            cell.output = output
            cell.test = "SE" if "SE" in tests else tests[0]
        else:
            cell.kind = "latch"
        return
    if not primitive.startswith("altos_dff") or len(clocks) != 1:
        return
    cell.clock = clocks[0]
    cell.falling = bool(evaluator.source_parity(clock_net, cell.clock))
    cell.output = output

    # Flops, scan flops where SE=1 selects SI whatever D holds
    def captured(inputs):
        state = evaluator.value(data_net, inputs, {})
        if state is None:
            return None
        return evaluator.value(output, inputs, {state_net: state})

    if "SI" in cell.inputs and "SE" in cell.inputs:
        shifted = [captured({"SE": 1, "SI": level}) for level in (0, 1)]
        if shifted in ([0, 1], [1, 0]):
            cell.kind = "scan_flop"
            cell.scan_in = "SI"
            cell.scan_enable = "SE"
            cell.inverting = shifted == [1, 0]
            cell.data = "D" if "D" in cell.inputs else None
        return
    if "D" in cell.inputs:
        loaded = [captured({"D": level}) for level in (0, 1)]
        if loaded in ([0, 1], [1, 0]):
            cell.kind = "flop"
            cell.data = "D"
            cell.inverting = loaded == [1, 0]


def alias_types(modules, cells, suffixes):
    """Map cell types to the model of the same cell at another threshold voltage"""
    aliases = {}
    for module in modules.values():
        for instance in module.instances:
            name = instance.cell
            if name in cells or name in modules or name in aliases:
                continue
            stem, _, suffix = name.rpartition("_")
            if suffix in suffixes:
                for other in suffixes:
                    if f"{stem}_{other}" in cells:
                        aliases[name] = f"{stem}_{other}"
                        break
    return aliases


# Connectivity

class Design:
    def __init__(self, modules, cells, aliases, options):
        self.modules = modules
        self.cells = cells
        self.aliases = aliases
        self.options = options
        self.summaries = {}

    def cell_of(self, instance):
        return self.cells.get(self.aliases.get(instance.cell, instance.cell))

    def connect(self, module):
        drivers = {}
        loads = defaultdict(list)
        problems = []
        for port in module.ports:
            direction = module.direction.get(port)
            if direction is None:
                problems.append(f"port {port} has no direction")
                continue
            for bit in module.port_bits(port):
                if direction == "input":
                    drivers[bit] = ("port", bit)
                else:
                    loads[bit].append(("port", bit))
        missing = defaultdict(int)
        for instance in module.instances:
            definition = self.modules.get(instance.cell)
            cell = self.cell_of(instance)
            if definition is None and cell is None:
                missing[instance.cell] += 1
                continue
            for pin, expression in instance.connections.items():
                bits = expand(module, expression)
                if not bits:
                    continue
                if definition is not None:
                    pin_bits = definition.port_bits(pin)
                    direction = definition.direction.get(pin)
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)] if pin in cell.ranges or len(bits) > 1 else [pin]
                    direction = "output" if pin in cell.outputs else ("input" if pin in cell.inputs else None)
                if direction is None:
                    problems.append(f"{instance.name} ({instance.cell}) has no pin {pin}")
                    continue
                if len(pin_bits) != len(bits):
                    problems.append(f"{instance.name} pin {pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    instance.pins[pin_bit] = net
                    if direction == "output":
                        if net in drivers:
                            problems.append(f"net {net} has two drivers")
                        drivers[net] = (instance, pin_bit)
                    else:
                        loads[net].append((instance, pin_bit))
        for name, count in sorted(missing.items()):
            problems.append(f"no model of cell {name} ({count} instances)")
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                problems.append(f"assign at line {line} has {len(left_bits)} and {len(right_bits)} bits")
                continue
            for target, source in zip(left_bits, right_bits):
                link = Instance("$assign", f"assign@{line}", line)
                link.pins = {"A": source, "Y": target}
                drivers[target] = (link, "Y")
                loads[source].append((link, "A"))
        for net in list(loads):
            if net.startswith("1'b") and net not in drivers:
                drivers[net] = ("const", net[3])
        module.drivers = drivers
        module.loads = loads
        return problems

    def role(self, instance):
        """Kind of an instance: buffer, scan_flop, flop, clock_gate, tie, module, or another"""
        if instance.cell == "$assign":
            return "assign"
        if instance.cell in self.modules:
            return "module"
        cell = self.cell_of(instance)
        return cell.kind if cell else "unknown"

    # Backward traces from a pin to the port or constant that controls it

    def trace_back(self, module, net, through_gates, memo):
        key = (net, through_gates)
        if key in memo:
            return memo[key]
        parity = 0
        gates = []
        current = net
        for _ in range(10000):
            driver = module.drivers.get(current)
            if driver is None:
                result = ("error", f"net {current} has no driver", parity, gates)
                break
            if driver[0] == "port":
                result = ("port", driver[1], parity, gates)
                break
            if driver[0] == "const":
                result = ("const", driver[1], parity, gates)
                break
            instance, pin = driver
            role = self.role(instance)
            if role == "assign":
                current = instance.pins["A"]
                continue
            cell = self.cell_of(instance)
            if role == "buffer":
                parity ^= cell.inverting
                current = instance.pins.get(cell.data)
                continue
            if role == "tie":
                result = ("const", str(cell.constant), parity, gates)
                break
            if role == "clock_gate" and through_gates and pin == cell.output:
                gates.append(instance)
                current = instance.pins.get(cell.clock)
                continue
            result = ("error", f"net {current} is driven by {instance.cell} {instance.name}", parity, gates)
            break
        else:
            result = ("error", f"net {net} loops through buffers", parity, gates)
        memo[key] = result
        return result

    def enable_root(self, module, net, level, memo):
        """The port and value that put a pin at the given level, or an error"""
        kind, name, parity, _ = self.trace_back(module, net, False, memo)
        if kind == "port":
            return (name, level ^ parity), None
        if kind == "const":
            if name in "01" and int(name) ^ parity == level:
                return ("constant", level), None
            return None, f"held at {name} through {parity} inversions, never at {level}"
        return None, name

    def clock_roots(self, module, instance, cell, memo, problems, roots, enables):
        kind, name, parity, gates = self.trace_back(module, instance.pins.get(cell.clock), True, memo)
        if kind != "port":
            problems.append(f"clock of {instance.name}: {name if kind == 'error' else 'constant ' + name}")
            return
        roots.add((name, int(cell.falling) ^ parity))
        self.gate_enables(module, gates, memo, problems, enables)

    def gate_enables(self, module, gates, memo, problems, enables):
        """Clock gates on a clock path must open on their test pin"""
        for gate in gates:
            gate_cell = self.cell_of(gate)
            root, problem = self.enable_root(module, gate.pins.get(gate_cell.test), 1, memo)
            if problem:
                problems.append(f"clock gate {gate.name} test pin: {problem}")
            elif root[0] != "constant":
                enables.add(root)

    # Forward trace from a net to the next scan element

    def next_elements(self, module, net, scan_out_bits):
        found = []
        depths = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, parity, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in module.loads.get(current, ()):
                if load[0] == "port":
                    if load[1] in scan_out_bits:
                        found.append(("out", load[1], parity))
                        depths.append(depth)
                    continue
                instance, pin = load
                role = self.role(instance)
                if role == "assign":
                    stack.append((instance.pins["Y"], parity, depth))
                    continue
                if role == "module":
                    if pin in self.summaries[instance.cell]["chains"]:
                        found.append(("module", instance, pin, parity))
                        depths.append(depth)
                    continue
                cell = self.cell_of(instance)
                if role == "buffer" and pin == cell.data:
                    output = instance.pins.get(cell.output)
                    if output is not None:
                        stack.append((output, parity ^ cell.inverting, depth + 1))
                elif role == "scan_flop" and pin == cell.scan_in:
                    found.append(("flop", instance, parity))
                    depths.append(depth)
                elif role == "flop" and pin == cell.data:
                    found.append(("pipe", instance, parity))
                    depths.append(depth)
        return found, sum(depths)

    def summarize(self, name):
        """Trace every chain of one module, its sub-modules first"""
        if name in self.summaries:
            return self.summaries[name]
        module = self.modules[name]
        for instance in module.instances:
            if instance.cell in self.modules:
                self.summarize(instance.cell)
        log(f"- tracing {name} ({len(module.instances)} instances, {os.path.basename(module.path)})")
        problems = self.connect(module)
        options = self.options
        scan_in_bits = module.port_bits(options.scan_in) if options.scan_in in module.direction else []
        scan_out_bits = set(module.port_bits(options.scan_out)) if options.scan_out in module.direction else set()
        if not scan_in_bits:
            problems.append(f"no port {options.scan_in}")
        memo = {}
        owner = {}
        chains = {}
        for start in scan_in_bits:
            chains[start] = self.trace_chain(module, start, scan_out_bits, memo, owner)
        used_outputs = {chain["output"] for chain in chains.values() if chain.get("output")}
        for bit in sorted(scan_out_bits - used_outputs):
            problems.append(f"{bit} is reached by no chain")

        # Scan flops and sub-module chains left off every chain
        off_chain = []
        plain_flops = []
        latches = []
        gates = 0
        for instance in module.instances:
            role = self.role(instance)
            if role == "scan_flop" and instance.name not in owner:
                off_chain.append(instance.name)
            elif role == "flop" and instance.name not in owner:
                plain_flops.append(instance.name)
            elif role == "latch":
                latches.append(instance.name)
            elif role == "clock_gate":
                gates += 1
            elif role == "module":
                for pin in self.summaries[instance.cell]["chains"]:
                    if (instance.name, pin) not in owner:
                        problems.append(f"{instance.name} chain {pin} is on no chain of {name}")
        if off_chain:
            problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
        if latches:
            problems.append(f"{len(latches)} latches, first {latches[0]}")

        # Summary for the level above
        summary = {
            "module": name,
            "chains": chains,
            "problems": problems,
            "plain_flops": plain_flops,
            "clock_gates": gates,
        }
        self.summaries[name] = summary
        return summary

    def trace_chain(self, module, start, scan_out_bits, memo, owner):
        chain = {"start": start, "elements": [], "length": 0, "parity": 0, "buffers": 0,
                 "clocks": set(), "enables": set(), "problems": []}
        problems = chain["problems"]
        net = start
        parity = 0
        while True:
            found, buffers = self.next_elements(module, net, scan_out_bits)
            chain["buffers"] += buffers
            if len(found) != 1:
                where = chain["elements"][-1]["name"] if chain["elements"] else start
                if not found:
                    problems.append(f"after {where}: reaches no scan input, pipeline flop or {self.options.scan_out} port")
                else:
                    names = ", ".join(element[1] if element[0] == "out" else element[1].name for element in found[:4])
                    problems.append(f"after {where}: fans out to {len(found)} scan elements ({names})")
                break
            element = found[0]
            parity ^= element[-1]
            if element[0] == "out":
                chain["output"] = element[1]
                break
            instance = element[1]
            key = (instance.name, element[2]) if element[0] == "module" else instance.name
            if key in owner:
                problems.append(f"{instance.name} is reached again, already on the chain from {owner[key]}")
                break
            owner[key] = start
            if element[0] == "module":
                pin = element[2]
                inner = self.summaries[instance.cell]["chains"][pin]
                if inner["problems"] or not inner.get("output"):
                    problems.append(f"{instance.name} chain {pin} is broken")
                    break
                parity ^= inner["parity"]
                chain["length"] += inner["length"]
                chain["buffers"] += inner["buffers"]
                chain["elements"].append({"name": instance.name, "kind": "module", "cell": instance.cell,
                                          "input": pin, "output": inner["output"], "length": inner["length"]})
                definition = self.modules[instance.cell]
                for port, edge in inner["clocks"]:
                    kind, root, clock_parity, gates = self.trace_back(module, instance.pins.get(port), True, memo)
                    if kind != "port":
                        problems.append(f"clock pin {port} of {instance.name}: {root}")
                        continue
                    chain["clocks"].add((root, edge ^ clock_parity))
                    self.gate_enables(module, gates, memo, problems, chain["enables"])
                for port, level in inner["enables"]:
                    enable, problem = self.enable_root(module, instance.pins.get(port), level, memo)
                    if problem:
                        problems.append(f"pin {port} of {instance.name}: {problem}")
                    elif enable[0] != "constant":
                        chain["enables"].add(enable)
                net = instance.pins.get(inner["output"])
                if definition.direction.get(inner["output"].split("[")[0]) != "output" or net is None:
                    problems.append(f"{instance.name} pin {inner['output']} is not connected")
                    break
                continue
            cell = self.cell_of(instance)
            parity ^= cell.inverting
            chain["length"] += 1
            chain["elements"].append({"name": instance.name, "kind": element[0], "cell": instance.cell})
            self.clock_roots(module, instance, cell, memo, problems, chain["clocks"], chain["enables"])
            if element[0] == "flop":
                enable, problem = self.enable_root(module, instance.pins.get(cell.scan_enable), 1, memo)
                if problem:
                    problems.append(f"scan enable of {instance.name}: {problem}")
                elif enable[0] == "constant":
                    problems.append(f"scan enable of {instance.name} is held in shift")
                else:
                    chain["enables"].add(enable)
            net = instance.pins.get(cell.output)
            if net is None:
                problems.append(f"{instance.name} output {cell.output} is not connected")
                break
        chain["parity"] = parity
        return chain


# Checks at the top level

def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def verdicts(design, top, options):
    summary = design.summaries[top]
    module = design.modules[top]
    results = []
    starts = module.port_bits(options.scan_in) if options.scan_in in module.direction else []
    for start in sorted(starts, key=bit_index):
        index = bit_index(start)
        chain = summary["chains"][start]
        problems = list(chain["problems"])
        if not chain.get("output") and not problems:
            problems.append("does not reach a scan output")
        clocks = sorted({port for port, _ in chain["clocks"]})
        if any(edge for _, edge in chain["clocks"]):
            problems.append("a flop captures on the falling edge of the shift clock")
        if len(clocks) > 1:
            problems.append(f"mixes clocks {', '.join(clocks)}")
        for port, level in sorted(chain["enables"]):
            if (port, level) != (options.scan_enable, 1):
                problems.append(f"shift needs {port} at {level}")
        output = chain.get("output")
        results.append({
            "index": index,
            "scan_in": start,
            "scan_out": output,
            "output_index": bit_index(output) if output else -1,
            "length": chain["length"],
            "inverted": bool(chain["parity"]),
            "clock": clocks[0] if len(clocks) == 1 else None,
            "buffers": chain["buffers"],
            "traced": not problems,
            "problems": problems,
            "elements": chain["elements"],
        })
    return results


def clock_ports(results):
    return sorted({result["clock"] for result in results if result["clock"]})


# Simulation set-up

def write_netlist_copies(design, paths, directory, broken=None):
    """Copies that name every cell by its simulation model"""
    copies = []
    for index, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        if design.aliases:
            pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in sorted(design.aliases, key=len, reverse=True)) + r")(\s)", re.M)
            text = pattern.sub(lambda match: match.group(1) + design.aliases[match.group(2)] + match.group(3), text)
        if broken and broken["path"] == path:
            text = rewire(text, broken)
        # Number the copies, because every level's routed netlist has the same file name
        copy = os.path.join(directory, f"{index}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(f"// Simulation copy of {path}, written by scripts/scan_trace.py\n")
            handle.write(text)
        copies.append(copy)
    return copies


def rewire(text, broken):
    """Connect one scan input to another net, for the failing-case run"""
    pattern = re.compile(r"(^\s*\S+\s+" + re.escape(broken["instance"]) + r"\s*\()(.*?)(\)\s*;)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise NetlistError(f"cannot find {broken['instance']} to rewire")
    body = re.sub(r"\.SI\s*\((.*?)\)", lambda _: f".SI({broken['net']})", match.group(2), count=1, flags=re.S)
    return text[:match.start(2)] + body + text[match.end(2):]


def verilog_name(net):
    if net.startswith("\\"):
        return net + " "
    return net


def choose_break(design, top, results, index):
    if index < 0 or index >= len(results) or not results[index]["traced"]:
        raise NetlistError(f"chain {index} is not traced, so it cannot be broken")
    module = design.modules[top]
    elements = results[index]["elements"]
    flops = [position for position, element in enumerate(elements) if element["kind"] == "flop"]
    flops = [position for position in flops if position >= 2 and elements[position - 2]["kind"] in ("flop", "pipe")]
    if not flops:
        raise NetlistError(f"chain {index} has no scan flop of {top} with two flops ahead of it")
    position = flops[len(flops) // 2]
    instances = {instance.name: instance for instance in module.instances}
    target = instances[elements[position]["name"]]
    skipped = instances[elements[position - 1]["name"]]
    source = instances[elements[position - 2]["name"]]
    net = source.pins[design.cell_of(source).output]
    return {"path": module.path, "instance": target.name, "net": verilog_name(net), "skipped": skipped.name,
            "chain": index, "position": position}


def write_bench_includes(design, top, results, holds, directory, source):
    module = design.modules[top]
    options = design.options
    ports = len(results)
    with open(os.path.join(directory, "scan_shift_chains.svh"), "w") as handle:
        handle.write(f"// Chains of {top}, written by scripts/scan_trace.py from {source}\n")
        handle.write(f"localparam int SCAN_PORTS = {ports};\n")
        handle.write(f"localparam int SCAN_OUTPUTS = {len(module.port_bits(options.scan_out))};\n")
        handle.write("localparam int CHAIN_LENGTH [SCAN_PORTS] = '{" +
                     ", ".join(str(result["length"] if result["traced"] else -1) for result in results) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [SCAN_PORTS] = '{" +
                     ", ".join(str(int(result["inverted"])) for result in results) + "};\n")
        handle.write("localparam int CHAIN_OUTPUT [SCAN_PORTS] = '{" +
                     ", ".join(str(result["output_index"] if result["traced"] else result["index"]) for result in results) + "};\n")
        handle.write(f"localparam string DESIGN_NAME = \"{top}\";\n")
    clocks = clock_ports(results)
    lines = []
    for port in module.ports:
        direction = module.direction[port]
        width = len(module.port_bits(port))
        if port in clocks:
            connection = "shift_clock"
        elif port == options.scan_enable:
            connection = "scan_en"
        elif port == options.scan_in:
            connection = "scan_in"
        elif port == options.scan_out:
            connection = "scan_out"
        elif direction != "input":
            connection = ""
        elif port in holds:
            connection = f"1'b{holds[port]}" if width == 1 else f"{{{width}{{1'b{holds[port]}}}}}"
        else:
            connection = "'x"
        lines.append(f"    .{port}({connection})")
    with open(os.path.join(directory, "scan_shift_dut.svh"), "w") as handle:
        handle.write(f"// Netlist under test, written by scripts/scan_trace.py\n")
        handle.write(f"{top} dut (\n" + ",\n".join(lines) + "\n);\n")
    return clocks


def report(results, label):
    failed = 0
    for result in results:
        if result["traced"]:
            log(f"TRACE chain {result['index']} {result['scan_in']} -> {result['scan_out']}: {result['length']} flops, "
                f"{'inverted' if result['inverted'] else 'not inverted'}, clock {result['clock']}, "
                f"{result['buffers']} buffers and inverters")
        else:
            failed += 1
            log(f"TRACE chain {result['index']} {result['scan_in']}: FAIL{label}: {'; '.join(result['problems'][:3])}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist and set up the shift bench")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell model file")
    parser.add_argument("--macro", action="append", default=[], help="macro model file")
    parser.add_argument("--out", required=True, help="folder for the chain report and the bench set-up")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift, 'x otherwise")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--vt-suffixes", default="R,L,SL,SRAM", help="threshold-voltage suffixes of cell names, each mapped to one that has a model")
    parser.add_argument("--break-chain", type=int, help="rewire one scan input of this chain in the simulation copy")
    options = parser.parse_args()

    holds = {}
    for hold in options.hold:
        port, _, value = hold.partition("=")
        holds[port] = value
    os.makedirs(options.out, exist_ok=True)
    try:
        # Read models and netlists
        log(f"- reading {len(options.cells)} cell model files and {len(options.macro)} macro models")
        cells = read_models(options.cells + options.macro)
        log(f"- reading {', '.join(options.netlist)}")
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        aliases = alias_types(modules, cells, options.vt_suffixes.split(","))
        design = Design(modules, cells, aliases, options)
        kinds = defaultdict(int)
        for name in {aliases.get(instance.cell, instance.cell) for module in modules.values() for instance in module.instances}:
            if name in cells:
                kinds[cells[name].kind] += 1
        log("- cell types by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

        # Trace every chain
        design.summarize(options.top)
        problems = []
        for name, summary in design.summaries.items():
            problems += [f"{name}: {problem}" for problem in summary["problems"]]
            if summary["plain_flops"]:
                log(f"- {name}: {len(summary['plain_flops'])} flops without scan, off the chains: "
                    + ", ".join(summary["plain_flops"][:8]))
            log(f"- {name}: {len(summary['chains'])} chains, {summary['clock_gates']} clock gates")
        results = verdicts(design, options.top, options)
        failed = report(results, "")
        for problem in problems[:20]:
            log(f"TRACE FAIL: {problem}")
        if len(problems) > 20:
            log(f"TRACE FAIL: {len(problems) - 20} more problems in chains.json")

        # Fault injection: expectations from the netlist as read, simulation of a broken copy
        broken = None
        if options.break_chain is not None:
            broken = choose_break(design, options.top, results, options.break_chain)
            log(f"- breaking chain {broken['chain']}: SI of {broken['instance']} rewired to {broken['net'].strip()}, "
                f"skipping {broken['skipped']}")
        copies = write_netlist_copies(design, options.netlist, options.out, broken)
        if broken:
            log("- tracing the broken copy")
            broken_modules = read_netlists(copies)
            broken_design = Design(broken_modules, cells, alias_types(broken_modules, cells, options.vt_suffixes.split(",")), options)
            broken_design.summarize(options.top)
            broken_results = verdicts(broken_design, options.top, options)
            broken_failed = report([result for result in broken_results if not result["traced"]], " in the broken copy")
            log(f"- the broken copy has {broken_failed} untraced chains, and the bench checks it against the chains above")
            failed += 1

        clocks = write_bench_includes(design, options.top, results, holds, options.out, options.netlist[0])
        with open(os.path.join(options.out, "sim.f"), "w") as handle:
            for path in options.cells:
                handle.write(f"-v {path}\n")
            for path in options.macro + copies:
                handle.write(f"{path}\n")
        with open(os.path.join(options.out, "chains.json"), "w") as handle:
            json.dump({"top": options.top, "netlists": options.netlist, "clocks": clocks, "broken": broken,
                       "problems": problems, "chains": results}, handle, indent=1)
        with open(os.path.join(options.out, "chains.txt"), "w") as handle:
            handle.write("# chain scan_in scan_out length inverted clock elements\n")
            for result in results:
                names = " ".join(element["name"] for element in result["elements"])
                handle.write(f"{result['index']} {result['scan_in']} {result['scan_out']} {result['length']} "
                             f"{int(result['inverted'])} {result['clock']} {names}\n")
    except (NetlistError, OSError) as error:
        log(f"TRACE FAIL: {error}")
        return 2

    traced = sum(result["traced"] for result in results)
    verdict = "PASS" if not failed and not problems else "FAIL"
    if broken:
        verdict = f"FAIL on purpose, chain {broken['chain']} broken in the simulation copy"
    log(f"TRACE {verdict}: {traced} of {len(results)} chains traced, {len(problems)} problems, "
        f"clocks {' '.join(clocks) or 'none'}")
    return 0 if not failed and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
