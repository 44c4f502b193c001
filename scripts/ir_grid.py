#!/usr/bin/env python3
"""Static drop of the top's supply grid"""

import argparse
import bisect
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy as np
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse import linalg


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def progress(message):
    print(f"ir-grid: {message}", flush=True)


# Technology layers in their stacking order, with each metal's minimum width
def read_tech_lef(path):
    order, kinds, widths = [], {}, {}
    layer = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                order.append(layer)
            elif layer and words[0] == "TYPE" and len(words) >= 2:
                kinds[layer] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    metals = [name for name in order if kinds.get(name) == "ROUTING"]
    if not metals:
        raise InputError(f"{path}: no routing layer")
    missing = [name for name in metals if name not in widths]
    if missing:
        raise InputError(f"{path}: no minimum width for {', '.join(missing)}")
    between = {}
    for index, name in enumerate(order):
        if kinds.get(name) != "CUT":
            continue
        below = [metal for metal in order[:index] if kinds.get(metal) == "ROUTING"]
        above = [metal for metal in order[index + 1:] if kinds.get(metal) == "ROUTING"]
        if below and above:
            between[name] = (below[-1], above[0])
    return metals, widths, between


# Layer and via resistance
# The values are the platform's layer RC settings (the file headed "correlation result (aes, cva6, ibex,
# riscv32i)"), in kilohms, the unit of the kit's libraries: per micron of a minimum-width wire, and per cut.
# M8 and M9 are not in that file, so they take the resistance that the kit's extraction rules ("Extraction
# Rules for OpenRCX") give a minimum-width wire with no neighbours.
def read_rc(path, rules_path, metals, widths):
    setting = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    sheet, cut = {}, {}
    with open_text(path) as rules:
        for number, line in enumerate(rules, 1):
            match = setting.match(line)
            if not match:
                continue
            kind, name, value = match.groups()
            try:
                ohms = float(value) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: resistance '{value}' is not a number")
            if kind == "layer":
                if name not in widths:
                    raise InputError(f"{path}:{number}: layer {name} is not in the technology LEF")
                sheet[name] = ohms * widths[name]
            else:
                cut[name] = ohms
    if not sheet or not cut:
        raise InputError(f"{path}: no layer or via resistance")

    # Fill the missing metals from the first distance of each metal's resistance table
    heading = re.compile(r"^Metal (\d+) RESOVER 0\s*$")
    with open_text(rules_path) as rules:
        lines = rules.read().splitlines()
    for number, line in enumerate(lines):
        match = heading.match(line)
        if not match or int(match.group(1)) > len(metals):
            continue
        metal = metals[int(match.group(1)) - 1]
        if metal in sheet:
            continue
        try:
            width = float(lines[number + 1].split("width")[1])
            ohms = float(lines[number + 2].split()[3]) * 1000.0 * width
        except (IndexError, ValueError):
            raise InputError(f"{rules_path}:{number + 1}: resistance table of {metal} is malformed")
        if ohms > 0:
            sheet[metal] = ohms
    return sheet, cut


# DEF reading
TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS")


class Design:
    def __init__(self):
        self.dbu = None
        self.rows = set()
        self.vias = {}
        self.components = {}
        self.nets = {}


class Net:
    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.wires = []
        self.vias = []


def read_def(path, between):
    design = Design()
    section, words = None, []
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            tokens = TOKEN.findall(line)
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and len(tokens) >= 4:
                    design.dbu = int(tokens[3])
                elif tokens[0] == "ROW" and len(tokens) >= 6:
                    design.rows.add(int(tokens[4]))
                elif tokens[0] in SECTIONS:
                    section, words = tokens[0], []
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            for token in tokens:
                if token != ";":
                    words.append(token)
                    continue
                if words and words[0] == "-":
                    parse_statement(design, section, words, between, f"{path}:{number}")
                words = []
    if design.dbu is None:
        raise InputError(f"{path}: no UNITS statement")
    if not design.nets:
        raise InputError(f"{path}: no special nets")
    return design


def parse_statement(design, section, words, between, where):
    try:
        if section == "VIAS":
            design.vias[words[1]] = parse_via(words, between, where)
        elif section == "COMPONENTS":
            if "(" in words:
                at = words.index("(")
                design.components[words[1].replace("\\", "")] = (
                    words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        else:
            parse_special_net(design, words, where)
    except (IndexError, ValueError) as error:
        raise InputError(f"{where}: statement '{' '.join(words[:4])} ...' is malformed ({error})")


def parse_via(words, between, where):
    fields = defaultdict(list)
    key = None
    for word in words[2:]:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key].append([])
        else:
            fields[key][-1].append(word)
    if "PATTERN" in fields:
        raise InputError(f"{where}: via {words[1]} has a cut pattern, which is not read")
    if "VIARULE" in fields:
        width, height = (int(value) for value in fields["CUTSIZE"][0])
        bottom, cut_layer, top = fields["LAYERS"][0]
        step_x, step_y = (int(value) for value in fields["CUTSPACING"][0])
        rows, columns = (int(value) for value in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
        origin_x, origin_y = (int(value) for value in fields["ORIGIN"][0]) if "ORIGIN" in fields else (0, 0)
        span_x = columns * width + (columns - 1) * step_x
        span_y = rows * height + (rows - 1) * step_y
        box = (origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)
        return (bottom, cut_layer, top, rows * columns, box)
    cuts = []
    for shape in fields.get("RECT", []):
        layer = shape[0]
        if layer in between:
            numbers = [int(value) for value in shape if value.lstrip("-").isdigit()]
            cuts.append((layer, numbers))
    if "POLYGON" in fields or not cuts or len({layer for layer, _ in cuts}) != 1:
        raise InputError(f"{where}: via {words[1]} has no single layer of rectangular cuts")
    cut_layer = cuts[0][0]
    xs = [value for _, numbers in cuts for value in numbers[0::2]]
    ys = [value for _, numbers in cuts for value in numbers[1::2]]
    bottom, top = between[cut_layer]
    return (bottom, cut_layer, top, len(cuts), (min(xs), min(ys), max(xs), max(ys)))


def parse_special_net(design, words, where):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else None
    net = design.nets.setdefault(name, Net(name, use))
    index, count = 2, len(words)
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count and words[index + 1] in ("RECT", "POLYGON", "VIA", "SHIELD"):
            raise InputError(f"{where}: net {name} has a {words[index + 1]} shape, which is not read")
        if word not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer, width = words[index + 1], int(words[index + 2])
        index += 3
        while index + 1 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        previous = None
        while index < count and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                if previous is not None:
                    add_wire(net, layer, width, previous, (x, y), where)
                previous = (x, y)
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                if word not in design.vias:
                    raise InputError(f"{where}: via {word} of net {name} is not defined in the DEF")
                if previous is None:
                    raise InputError(f"{where}: via {word} of net {name} has no point")
                bottom, _, top, _, _ = design.vias[word]
                net.vias.append((word, previous[0], previous[1]))
                layer = top if layer == bottom else bottom
                index += 1


def add_wire(net, layer, width, start, end, where):
    if start == end:
        return
    if start[1] == end[1]:
        net.wires.append((layer, True, start[1], min(start[0], end[0]), max(start[0], end[0]), width))
    elif start[0] == end[0]:
        net.wires.append((layer, False, start[0], min(start[1], end[1]), max(start[1], end[1]), width))
    else:
        raise InputError(f"{where}: wire of net {net.name} on {layer} is diagonal")


# Size of the slice abstract and the supply pin shapes of each net, less any shape inside another
def read_slice_lef(path, macro_name, layer):
    dbu = 1000
    size, pins, uses = None, defaultdict(list), {}
    macro, pin, port_layer = None, None, None
    with open_text(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3:
                dbu = int(float(words[2]))
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "USE":
                uses[pin] = words[1]
            elif pin and words[0] == "LAYER":
                port_layer = words[1]
            elif pin and words[0] == "RECT" and port_layer == layer:
                try:
                    pins[pin].append(tuple(round(float(value) * dbu) for value in words[1:5]))
                except ValueError:
                    raise InputError(f"{path}:{number}: pin rectangle is malformed")
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if size is None:
        raise InputError(f"{path}: no macro {macro_name}")
    straps = {}
    for name, boxes in pins.items():
        if uses.get(name) not in ("POWER", "GROUND"):
            continue
        straps[name] = [box for box in boxes if not any(
            other != box and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
            for other in boxes)]
    return (round(size[0] * dbu), round(size[1] * dbu)), straps, dbu


def place(x, y, width, height, origin_x, origin_y, orientation):
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orientation not in placed:
        raise InputError(f"slice orientation {orientation} is not read (N, S, FN and FS are)")
    local_x, local_y = placed[orientation]
    return origin_x + local_x, origin_y + local_y


# Current that the slice's own run feeds into its grid at each pin, from the edges with one end on a pin shape.
# Current that enters through shapes of the pin layer that are no pins means that the abstract and the run
# come from different layouts.
def read_slice_feeds(path, boxes, layer, dbu):
    feeds, total, stray = [], 0.0, 0.0

    def on_pin(node_layer, x, y):
        return node_layer == layer and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

    with open_text(path) as table:
        header = table.readline().strip().split(",")
        if len(header) < 7 or header[-1] != "Current":
            raise InputError(f"{path}: not a current table (header {','.join(header)})")
        for number, line in enumerate(table, 2):
            fields = line.split(",")
            try:
                first = (fields[0], round(float(fields[1]) * dbu), round(float(fields[2]) * dbu))
                second = (fields[3], round(float(fields[4]) * dbu), round(float(fields[5]) * dbu))
                current = float(fields[6])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: row is malformed")
            if first[0] != layer and second[0] != layer:
                continue
            first_on, second_on = on_pin(*first), on_pin(*second)
            if first_on == second_on:
                if not first_on and first[0] != second[0]:
                    stray += current
                continue
            node = first if first_on else second
            feeds.append((node[1], node[2], current))
            total += current
    if not feeds:
        raise InputError(f"{path}: no current enters the grid at a pin on {layer}")
    if stray > 0.01 * total:
        raise InputError(f"{path}: {stray * 1e3:.3f} mA enters the grid through {layer} shapes that are no pins "
                         f"of the abstract, against {total * 1e3:.3f} mA through its pins")
    return feeds, total


def read_slice_worst(path, ground, supply):
    worst = None
    with open_text(path) as table:
        header = table.readline().strip().split(",")
        if not header or header[-1] != "Voltage":
            raise InputError(f"{path}: not a voltage table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                volts = float(fields[-1])
            except ValueError:
                raise InputError(f"{path}:{number}: row is malformed")
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0])
    if worst is None:
        raise InputError(f"{path}: no voltage")
    return worst


def read_power(path):
    watts, masters = {}, {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header or "cell" not in header:
            raise InputError(f"{path}: no instance, cell or total_w column")
        name_at, cell_at, total_at = header.index("instance"), header.index("cell"), header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[fields[name_at].replace("\\", "")] = float(fields[total_at])
                masters[fields[name_at].replace("\\", "")] = fields[cell_at]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: row is malformed")
    if not watts:
        raise InputError(f"{path}: no instance")
    return watts, masters


def read_bumps(path, dbu):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    sources = table.get("power", {}).get("sources", {})
    bumps = {}
    for net, points in sources.items():
        try:
            bumps[net] = [(layer, round(x * dbu), round(y * dbu)) for layer, x, y in points]
        except (TypeError, ValueError):
            raise InputError(f"{path}: power.sources.{net} is not a list of [layer, x, y]")
    return bumps


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no limits.ir_drop_pct")


# Grid of one net
# A node is a point on a wire's centre line, or a lone via landing where no wire is. Points that fall on two
# wires of one layer join them, and wire ends are registered as points, so pieces that touch are joined.
class Grid:
    # Spread a via array longer than this along the wires that it joins, as the rail vias are
    LONG_VIA = 2000

    def __init__(self, net, sheet, cut):
        self.net = net
        self.sheet = sheet
        self.cut = cut
        self.wires = []
        self.points = []
        self.index = {}
        self.keys = {}
        self.parent = []
        self.edges = []
        self.vias = []

    def add_wire(self, layer, horizontal, centre, low, high, width):
        self.wires.append((layer, horizontal, centre, low, high, width))
        self.points.append(set())
        return len(self.wires) - 1

    def build_index(self):
        groups = defaultdict(list)
        for number, wire in enumerate(self.wires):
            groups[(wire[0], wire[1])].append((wire[2], number))
        for group, members in groups.items():
            members.sort()
            reach = max(self.wires[number][5] for _, number in members) / 2
            self.index[group] = ([centre for centre, _ in members], [number for _, number in members], reach)

    def containing(self, layer, x, y):
        found = []
        for horizontal in (True, False):
            group = self.index.get((layer, horizontal))
            if group is None:
                continue
            centres, numbers, reach = group
            across, along = (y, x) if horizontal else (x, y)
            start = bisect.bisect_left(centres, across - reach)
            end = bisect.bisect_right(centres, across + reach)
            for position in range(start, end):
                wire = self.wires[numbers[position]]
                half = wire[5] / 2
                if abs(across - wire[2]) <= half and wire[3] - half <= along <= wire[4] + half:
                    found.append(numbers[position])
        return found

    def node(self, key):
        number = self.keys.get(key)
        if number is None:
            number = len(self.parent)
            self.keys[key] = number
            self.parent.append(number)
        return number

    def root(self, number):
        while self.parent[number] != number:
            self.parent[number] = self.parent[self.parent[number]]
            number = self.parent[number]
        return number

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def point(self, layer, x, y, wires=None):
        wires = self.containing(layer, x, y) if wires is None else wires
        if not wires:
            return self.node(("point", layer, x, y))
        nodes = []
        for number in wires:
            along = x if self.wires[number][1] else y
            self.points[number].add(along)
            nodes.append(self.node(("wire", number, along)))
        for other in nodes[1:]:
            self.join(nodes[0], other)
        return nodes[0]

    def connect(self, first, second, conductance):
        self.edges.append((first, second, conductance))

    def place_vias(self, vias, definitions):
        long_vias = []
        for name, x, y in vias:
            bottom, cut_layer, top, cuts, box = definitions[name]
            if cut_layer not in self.cut:
                raise InputError(f"no resistance for via layer {cut_layer}")
            length = max(box[2] - box[0], box[3] - box[1])
            if length > self.LONG_VIA:
                long_vias.append((bottom, cut_layer, top, cuts, box, x, y))
                continue
            self.connect(self.point(bottom, x, y), self.point(top, x, y), cuts / self.cut[cut_layer])
            self.vias.append((bottom, top, x, y, len(self.edges) - 1))
        return long_vias

    def spread_vias(self, long_vias):
        for bottom, cut_layer, top, cuts, box, x, y in long_vias:
            horizontal = (box[2] - box[0]) >= (box[3] - box[1])
            low, high = (x + box[0], x + box[2]) if horizontal else (y + box[1], y + box[3])
            lower = [number for number in self.containing(bottom, x, y) if self.wires[number][1] == horizontal]
            upper = [number for number in self.containing(top, x, y) if self.wires[number][1] == horizontal]
            if not lower or not upper:
                raise InputError(f"via array at ({x}, {y}) between {bottom} and {top} lies on no wire of {self.net}")
            places = set()
            for number in lower + upper:
                places.update(along for along in self.points[number] if low <= along <= high)
                places.update(end for end in self.wires[number][3:5] if low <= end <= high)
            places = sorted(places)
            if not places:
                places = [(low + high) // 2]
            # Join both layers at the same points, so that no current runs along the rail through a via
            bounds = [low] + [(places[i] + places[i + 1]) / 2 for i in range(len(places) - 1)] + [high]
            each = cuts / (high - low) / self.cut[cut_layer]
            for position, along in enumerate(places):
                share = (bounds[position + 1] - bounds[position]) * each
                if share <= 0:
                    continue
                where = (along, y) if horizontal else (x, along)
                self.connect(self.point(bottom, *where, wires=lower), self.point(top, *where, wires=upper), share)

    def lay_wires(self):
        for number, wire in enumerate(self.wires):
            layer, _, _, low, high, width = wire
            places = sorted(self.points[number] | {low, high})
            ohms_per_unit = self.sheet[layer] / width
            previous = self.node(("wire", number, places[0]))
            for along, before in zip(places[1:], places[:-1]):
                current = self.node(("wire", number, along))
                self.connect(previous, current, 1.0 / (ohms_per_unit * (along - before)))
                previous = current

    def solve(self, sources, loads):
        roots = np.array([self.root(number) for number in range(len(self.parent))])
        unique, compact = np.unique(roots, return_inverse=True)
        count = len(unique)
        first = compact[np.array([edge[0] for edge in self.edges])]
        second = compact[np.array([edge[1] for edge in self.edges])]
        conductance = np.array([edge[2] for edge in self.edges])
        keep = first != second
        first, second, conductance = first[keep], second[keep], conductance[keep]
        rows = np.concatenate([first, second, first, second])
        columns = np.concatenate([second, first, first, second])
        values = np.concatenate([-conductance, -conductance, conductance, conductance])
        matrix = sparse.csr_matrix((values, (rows, columns)), shape=(count, count))

        # Keep the nodes that reach a bump, and fail on a load that does not
        injected = np.zeros(count)
        for number, amps in loads:
            injected[compact[number]] += amps
        fixed = np.zeros(count, dtype=bool)
        fixed[compact[np.array(sources)]] = True
        _, component = csgraph.connected_components(matrix, directed=False)
        fed = np.isin(component, np.unique(component[fixed]))
        stranded = (~fed) & (injected > 0)
        if stranded.any():
            raise InputError(f"{self.net}: {int(stranded.sum())} loads drawing {injected[stranded].sum() * 1e3:.3f} mA "
                             f"reach no bump")
        free = fed & ~fixed
        reduced = matrix[free][:, free].tocsc()
        drop = np.zeros(count)
        drop[free] = linalg.spsolve(reduced, injected[free])
        if not np.all(np.isfinite(drop)):
            raise InputError(f"{self.net}: the grid equations have no solution")
        self.compact = compact
        self.drop = drop
        self.matrix = matrix
        self.stranded_nodes = int((~fed).sum())
        return int(free.sum()), len(conductance)

    # Follow the largest current from a node to the bumps, and sum the drop on each layer it crosses
    def path(self, number):
        names = {}
        for key, member in self.keys.items():
            index = self.compact[member]
            if index not in names:
                if key[0] == "wire":
                    wire = self.wires[key[1]]
                    names[index] = (wire[0], key[2], wire[2]) if wire[1] else (wire[0], wire[2], key[2])
                else:
                    names[index] = key[1:]
        index = self.compact[number]
        steps = [index]
        while self.drop[index] > 0:
            start, end = self.matrix.indptr[index], self.matrix.indptr[index + 1]
            neighbours = self.matrix.indices[start:end]
            flows = -self.matrix.data[start:end] * (self.drop[index] - self.drop[neighbours])
            best = int(np.argmax(flows))
            if flows[best] <= 0:
                break
            index = int(neighbours[best])
            steps.append(index)
        legs = []
        for index in steps:
            layer, x, y = names[index]
            if not legs or legs[-1][0] != layer:
                legs.append([layer, x, y, self.drop[index], x, y, self.drop[index]])
            legs[-1][4:] = [x, y, self.drop[index]]
        return legs

    def drop_at(self, number):
        return self.drop[self.compact[number]]

    def edge_current(self, edge):
        first, second, conductance = self.edges[edge]
        return conductance * (self.drop_at(first) - self.drop_at(second))


def analyse(net_name, arguments, design, sheet, cut, slice_data, watts, masters, bumps, report):
    net = design.nets.get(net_name)
    if net is None:
        raise InputError(f"{arguments.def_file}: no special net {net_name}")
    supply = arguments.supply
    dbu = design.dbu
    grid = Grid(net_name, sheet, cut)
    for wire in net.wires:
        if wire[0] not in sheet:
            raise InputError(f"{arguments.def_file}: no resistance for layer {wire[0]}")
        grid.add_wire(*wire)

    # Lay the slices' supply pins as wires
    (slice_width, slice_height), straps, _ = slice_data["lef"]
    slices = sorted((name, placed) for name, placed in design.components.items()
                    if placed[0] == arguments.slice_master)
    if not slices:
        raise InputError(f"{arguments.def_file}: no instance of {arguments.slice_master}")
    pin_wires = {}
    for name, (_, origin_x, origin_y, orientation) in slices:
        for box in straps[net_name]:
            corners = [place(x, y, slice_width, slice_height, origin_x, origin_y, orientation)
                       for x, y in ((box[0], box[1]), (box[2], box[3]))]
            x0, x1 = sorted(corner[0] for corner in corners)
            y0, y1 = sorted(corner[1] for corner in corners)
            if x1 - x0 >= y1 - y0:
                number = grid.add_wire(arguments.pin_layer, True, (y0 + y1) // 2, x0, x1, y1 - y0)
            else:
                number = grid.add_wire(arguments.pin_layer, False, (x0 + x1) // 2, y0, y1, x1 - x0)
            pin_wires.setdefault(name, []).append(number)
    grid.build_index()

    # Register wire ends and vias
    for wire in list(grid.wires):
        layer, horizontal, centre, low, high, _ = wire
        for along in (low, high):
            grid.point(layer, *((along, centre) if horizontal else (centre, along)))
    long_vias = grid.place_vias(net.vias, design.vias)

    # Fix the bump points
    sources = []
    for layer, x, y in bumps.get(net_name, []):
        wires = grid.containing(layer, x, y)
        if not wires:
            raise InputError(f"{arguments.bumps}: {net_name} bump at ({x / dbu:.3f}, {y / dbu:.3f}) "
                             f"is on no {layer} wire of {net_name}")
        sources.append(grid.point(layer, x, y, wires))
    if not sources:
        raise InputError(f"{arguments.bumps}: no {net_name} bump")

    # Load the slices at their pins
    loads, pin_feeds = [], defaultdict(list)
    feeds, slice_amps = slice_data[net_name]["feeds"]
    for name, (_, origin_x, origin_y, orientation) in slices:
        own = set(pin_wires[name])
        for x, y, amps in feeds:
            top_x, top_y = place(x, y, slice_width, slice_height, origin_x, origin_y, orientation)
            wires = [number for number in grid.containing(arguments.pin_layer, top_x, top_y) if number in own]
            if not wires:
                raise InputError(f"{arguments.slice_run}: feed at ({x / dbu:.3f}, {y / dbu:.3f}) lies on no pin "
                                 f"of {name}")
            number = grid.point(arguments.pin_layer, top_x, top_y, wires)
            loads.append((number, amps))
            pin_feeds[name].append((number, top_x, top_y))

    # Load the top's cells at their rails
    # A cell draws at its placement point, on the rail of its lower or upper edge. Cell widths are not read,
    # so the load sits up to one cell width west of its pins.
    rows = sorted(design.rows)
    steps = [second - first for first, second in zip(rows, rows[1:])]
    if not steps:
        raise InputError(f"{arguments.def_file}: fewer than two rows")
    row_height = min(steps)
    cells, cell_amps, off_rail = {}, 0.0, []
    for name, power in watts.items():
        if power <= 0 or masters.get(name) == arguments.slice_master:
            continue
        placed = design.components.get(name)
        if placed is None:
            raise InputError(f"{arguments.power}: instance {name} is not in {arguments.def_file}")
        _, x, y, _ = placed
        number = None
        for rail_y in (y, y + row_height):
            wires = grid.containing(arguments.rail_layer, x, rail_y)
            if wires:
                number = grid.point(arguments.rail_layer, x, rail_y, wires)
                break
        if number is None:
            off_rail.append(name)
            continue
        loads.append((number, power / supply))
        cells[name] = number
        cell_amps += power / supply
    if off_rail:
        raise InputError(f"{len(off_rail)} powered cells have no {net_name} rail on {arguments.rail_layer} "
                         f"at their row, for example {off_rail[0]}")

    # Solve
    grid.spread_vias(long_vias)
    grid.lay_wires()
    progress(f"{net_name}: {len(sources)} bump points, {len(slices)} {arguments.slice_master} drawing "
             f"{slice_amps * 1e3:.1f} mA each through {len(feeds)} pin feeds, {len(cells)} top cells drawing "
             f"{cell_amps * 1e3:.2f} mA")
    start = time.time()
    unknowns, resistors = grid.solve(sources, [load for load in loads if load[1] > 0])
    progress(f"{net_name}: {unknowns} nodes and {resistors} resistors solved in {time.time() - start:.1f} s"
             + (f", {grid.stranded_nodes} nodes reach no bump and carry no load" if grid.stranded_nodes else ""))

    # Find the worst point of each slice's pins
    scale = 100.0 / supply
    slice_worst, slice_place = slice_data[net_name]["worst"]
    vias = slice_via_currents(grid, pin_wires, arguments.pin_layer)
    print(f"{net_name}: slice      top drop at pins    place (um)            with slice   pin vias, "
          f"how many carry half, largest")
    pins = []
    for name, _ in slices:
        drop, x, y, number = max((grid.drop_at(number), x, y, number) for number, x, y in pin_feeds[name])
        pins.append((drop, name, x, y, number))
        count, half, largest = vias[name]
        print(f"{net_name}: {name}  {drop * 1e3:6.2f} mV {drop * scale:6.3f}%  ({x / dbu:8.3f}, {y / dbu:7.3f})"
              f"  {(drop + slice_worst) * scale:6.3f}%   {count} vias, {half} carry half, "
              f"largest {largest * 1e3:.2f} mA")

    # Hold the top's part and the sum to their limits
    pin_drop, pin_slice, pin_x, pin_y, pin_node = max(pins)
    places = [(pin_drop, f"{pin_slice} pin ({pin_x / dbu:.3f}, {pin_y / dbu:.3f})", pin_node)]
    if cells:
        name = max(cells, key=lambda cell: grid.drop_at(cells[cell]))
        _, x, y, _ = design.components[name]
        places.append((grid.drop_at(cells[name]), f"{name} ({x / dbu:.3f}, {y / dbu:.3f})", cells[name]))
    drop = max(places)[0]
    report.check(f"{net_name}.top", f"{drop * scale:.3f}%", f"<={arguments.top_limit:g}%",
                 drop * scale <= arguments.top_limit,
                 [f"worst {value * 1e3:.2f} mV ({value * scale:.3f}%) at {text}" for value, text, _ in places])
    total = pin_drop + slice_worst
    report.check(f"{net_name}.total", f"{total * scale:.3f}%", f"<={arguments.total_limit:g}%",
                 total * scale <= arguments.total_limit,
                 [f"{pin_drop * 1e3:.2f} mV at {places[0][1]} and the slice's own {slice_worst * 1e3:.2f} mV "
                  f"at {slice_place}"])

    # Show where the worst currents flow
    for _, text, number in places:
        legs = []
        for layer, x0, y0, drop0, x1, y1, drop1 in grid.path(number):
            if (x0, y0) == (x1, y1):
                legs.append(f"{layer} {drop0 * 1e3:.2f} mV at ({x0 / dbu:.3f}, {y0 / dbu:.3f})")
            else:
                legs.append(f"{layer} {drop0 * 1e3:.2f} to {drop1 * 1e3:.2f} mV from ({x0 / dbu:.3f}, "
                            f"{y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f})")
        print(f"{net_name}: path from {text}: " + "; ".join(legs))


def slice_via_currents(grid, pin_wires, pin_layer):
    owner = {}
    for name, numbers in pin_wires.items():
        for number in numbers:
            owner[number] = name
    roots = defaultdict(set)
    for (kind, *rest), node in grid.keys.items():
        if kind == "wire" and rest[0] in owner:
            roots[grid.root(node)].add(owner[rest[0]])
    table = {}
    currents = defaultdict(list)
    for bottom, top, _, _, edge in grid.vias:
        if bottom != pin_layer:
            continue
        names = roots.get(grid.root(grid.edges[edge][0]))
        if names:
            currents[next(iter(names))].append(abs(grid.edge_current(edge)))
    for name in pin_wires:
        values = sorted(currents[name], reverse=True)
        total = sum(values)
        running, half = 0.0, 0
        for value in values:
            running += value
            half += 1
            if running >= total / 2:
                break
        table[name] = (len(values), half, values[0] if values else 0.0)
    return table


# Report
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, value, limit, ok, details=()):
        self.passed += ok
        self.failed += not ok
        print(f"check {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
        for detail in details:
            print(f"  {detail}")


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top's supply grid with the slices at their pins")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", default="acl_slice")
    parser.add_argument("--slice-run", required=True, help="folder of the slice's NET.current.csv and NET.voltage.csv")
    parser.add_argument("--power", required=True, help="instance power table of the top")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc", required=True, help="layer RC settings of the platform")
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--limits", required=True, help="the top's limits, with limits.ir_drop_pct")
    parser.add_argument("--slice-limits", required=True, help="the slice's limits, with limits.ir_drop_pct")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--rail-layer", default="M1")
    arguments = parser.parse_args()

    report = Report()
    try:
        arguments.top_limit = read_limit(arguments.limits)
        arguments.total_limit = arguments.top_limit + read_limit(arguments.slice_limits)
        metals, widths, between = read_tech_lef(arguments.tech_lef)
        sheet, cut = read_rc(arguments.rc, arguments.rules, metals, widths)
        progress("sheet resistance " + ", ".join(f"{layer} {sheet[layer]:.3f}" for layer in metals if layer in sheet)
                 + " ohm")
        progress(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file, between)
        bumps = read_bumps(arguments.bumps, design.dbu)
        slice_data = {"lef": read_slice_lef(arguments.slice_lef, arguments.slice_master, arguments.pin_layer)}
        if slice_data["lef"][2] != design.dbu:
            raise InputError(f"{arguments.slice_lef}: database unit differs from the DEF's")
        watts, masters = read_power(arguments.power)
        for net_name in arguments.nets:
            boxes = slice_data["lef"][1].get(net_name)
            if not boxes:
                raise InputError(f"{arguments.slice_lef}: no {net_name} pin on {arguments.pin_layer}")
            net = design.nets.get(net_name)
            if net is None or net.use not in ("POWER", "GROUND"):
                raise InputError(f"{arguments.def_file}: no special net {net_name} of use POWER or GROUND")
            ground = net.use == "GROUND"
            slice_data[net_name] = {
                "feeds": read_slice_feeds(f"{arguments.slice_run}/{net_name}.current.csv", boxes,
                                          arguments.pin_layer, design.dbu),
                "worst": read_slice_worst(f"{arguments.slice_run}/{net_name}.voltage.csv", ground, arguments.supply),
            }
        for net_name in arguments.nets:
            analyse(net_name, arguments, design, sheet, cut, slice_data, watts, masters, bumps, report)
    except InputError as error:
        print(f"ir-grid: error: {error}")
        print(f"ir-grid: {report.passed} passed, {report.failed + 1} failed (the input could not be read)")
        return 2
    except (IndexError, KeyError, ValueError) as error:
        print(f"ir-grid: error: a statement of the input is cut short or malformed ({type(error).__name__}: {error})")
        print(f"ir-grid: {report.passed} passed, {report.failed + 1} failed (the input could not be read)")
        return 2
    print(f"ir-grid: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
