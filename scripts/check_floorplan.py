#!/usr/bin/env python3
# Floorplan checks of the slice and the top

import argparse
import re
import sys


class InputError(Exception):
    pass


# Read a LEF or DEF file as tokens with their line numbers
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def tokens_of(numbered):
    tokens = []
    for number, line in numbered:
        if "#" in line and '"' not in line:
            line = line[:line.index("#")]
        for word in TOKEN.findall(line):
            tokens.append((word, number))
    return tokens


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        return self.tokens[self.index][0] if not self.done() else None

    def line(self):
        if self.done():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.index][1]

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: ends in the middle of a statement")
        word = self.tokens[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        self.lines = []
        while True:
            line = self.line()
            word = self.next()
            if word == ";":
                return words
            words.append(word)
            self.lines.append(line)

    def at(self, index):
        return self.lines[min(index, len(self.lines) - 1)]

    def fail(self, message, line=None):
        raise InputError(f"{self.path}:{line or self.line()}: {message}")


def number(stream, word, line, what):
    try:
        return float(word)
    except ValueError:
        stream.fail(f"{what}: '{word}' is not a number", line)


# LEF: sites, and macros with their class, size, origin and pins
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


def parse_lef(path, sites, macros):
    stream = Stream(tokens_of(enumerate(read_text(path).splitlines(), 1)), path)
    while not stream.done():
        line = stream.line()
        word = stream.next()
        if word == "END":
            if stream.next() == "LIBRARY":
                return
        elif word == "PROPERTYDEFINITIONS":
            while not (stream.next() == "END" and stream.peek() == "PROPERTYDEFINITIONS"):
                pass
            stream.next()
        elif word == "MACRO":
            macro = parse_macro(stream, stream.next())
            macros[macro.name] = macro
        elif word == "SITE" and stream.peek() != ";":
            name = stream.next()
            while stream.peek() != "END":
                words = stream.statement()
                if words and words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        stream.fail(f"site {name}: SIZE needs 'w BY h'")
                    sites[name] = (number(stream, words[1], line, "SIZE"), number(stream, words[3], line, "SIZE"))
            stream.next()
            if stream.next() != name:
                stream.fail(f"site {name}: END of something else")
        elif word != ";":
            while stream.peek() not in (";", "END", None):
                stream.next()
            if stream.peek() == ";":
                stream.next()


def parse_macro(stream, name):
    macro = Macro(name)
    while True:
        line = stream.line()
        word = stream.peek()
        if word == "END":
            stream.next()
            if stream.next() != name:
                stream.fail(f"macro {name}: END of something else", line)
            break
        if word == "PIN":
            stream.next()
            pin = parse_pin(stream, stream.next())
            macro.pins[pin.name] = pin
        elif word in ("OBS", "DENSITY"):
            stream.next()
            while stream.peek() != "END":
                stream.statement()
            stream.next()
        else:
            words = stream.statement()
            if not words:
                continue
            if words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    stream.fail(f"macro {name}: SIZE needs 'w BY h'", line)
                macro.size = (number(stream, words[1], line, "SIZE"), number(stream, words[3], line, "SIZE"))
            elif words[0] == "ORIGIN":
                if len(words) != 3:
                    stream.fail(f"macro {name}: ORIGIN needs 'x y'", line)
                macro.origin = (number(stream, words[1], line, "ORIGIN"), number(stream, words[2], line, "ORIGIN"))
    if macro.size is None:
        stream.fail(f"macro {name} has no SIZE")
    return macro


def parse_pin(stream, name):
    pin = Pin(name)
    while True:
        line = stream.line()
        word = stream.peek()
        if word == "END":
            stream.next()
            if stream.next() != name:
                stream.fail(f"pin {name}: END of something else", line)
            return pin
        if word == "PORT":
            stream.next()
            layer = None
            while stream.peek() != "END":
                line = stream.line()
                words = stream.statement()
                if not words:
                    continue
                if words[0] == "LAYER":
                    if len(words) < 2:
                        stream.fail(f"pin {name}: LAYER without a name", line)
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    values = words[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    points = [number(stream, value, line, f"pin {name}") for value in values]
                    if layer is None or len(points) < 4 or len(points) % 2 or (words[0] == "RECT" and len(points) != 4):
                        stream.fail(f"pin {name}: cannot read {' '.join(words)}", line)
                    xs, ys = points[0::2], points[1::2]
                    pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            stream.next()
        else:
            words = stream.statement()
            if words and words[0] == "USE":
                if len(words) != 2:
                    stream.fail(f"pin {name}: USE needs one value", line)
                pin.use = words[1]


# DEF: units, die, rows, tracks, components and pins
class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.pins = []
        self.seen = set()


class Port:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.special = False
        self.groups = []


SECTIONS = ("COMPONENTS", "PINS")
SKIPPED = ("VIAS", "NETS", "SPECIALNETS", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
           "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES", "SCANCHAINS", "BEGINEXT")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def parse_def(path, wanted):
    design = Design(path)
    header = []
    section = None
    body = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        first = words[0] if words else ""
        if section is None:
            if first in SECTIONS + SKIPPED:
                section = first
                body = [(number, line)]
            elif first == "END" and words[1:2] == ["DESIGN"]:
                break
            else:
                header.append((number, line))
        elif (first == "END" and words[1:2] == [section]) or (section == "BEGINEXT" and first == "ENDEXT"):
            if section in wanted:
                parse_section(design, section, Stream(tokens_of(body), path))
                design.seen.add(section)
            section = None
        elif section in wanted:
            body.append((number, line))
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    parse_header(design, Stream(tokens_of(header), path))
    for section in wanted:
        if section not in design.seen:
            raise InputError(f"{path}: no {section} section")
    if design.dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    return design


def parse_header(design, stream):
    while not stream.done():
        line = stream.line()
        words = stream.statement()
        if not words:
            continue
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                stream.fail("cannot read UNITS", line)
            design.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            points = points_of(stream, words[1:], line, "DIEAREA")
            if len(points) != 2:
                stream.fail("DIEAREA is not a rectangle", line)
            (x1, y1), (x2, y2) = points
            design.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif words[0] == "ROW":
            if len(words) < 6 or words[5] not in ORIENTATIONS:
                stream.fail("cannot read ROW", line)
            counts = (1, 1)
            steps = (0, 0)
            if "DO" in words:
                at = words.index("DO")
                if words[at + 2:at + 3] != ["BY"]:
                    stream.fail("ROW: DO needs 'nx BY ny'", line)
                counts = (integer(stream, words[at + 1], line), integer(stream, words[at + 3], line))
                if "STEP" in words:
                    at = words.index("STEP")
                    steps = (integer(stream, words[at + 1], line), integer(stream, words[at + 2], line))
            design.rows.append((words[2], integer(stream, words[3], line), integer(stream, words[4], line),
                                words[5], counts, steps, line))
        elif words[0] == "TRACKS":
            if len(words) < 8 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                stream.fail("cannot read TRACKS", line)
            first, count, step = (integer(stream, words[i], line) for i in (2, 4, 6))
            layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
            for layer in layers:
                design.tracks.setdefault((layer, words[1]), []).append((first, count, step))


def integer(stream, word, line):
    try:
        return int(word)
    except ValueError:
        stream.fail(f"'{word}' is not an integer", line)


def points_of(stream, words, line, what="point"):
    points = []
    previous = None
    index = 0
    while index < len(words):
        if words[index] != "(":
            stream.fail(f"{what}: expected '(' at '{words[index]}'", line)
        if index + 3 >= len(words) or words[index + 3] != ")":
            stream.fail(f"{what}: cannot read a point", line)
        coordinates = []
        for word in words[index + 1:index + 3]:
            if word == "*" and previous is not None:
                coordinates.append(previous[len(coordinates)])
            else:
                coordinates.append(integer(stream, word, line))
        previous = tuple(coordinates)
        points.append(previous)
        index += 4
    return points


def parse_section(design, section, stream):
    line = stream.line()
    words = stream.statement()
    if len(words) != 2 or words[0] != section or not words[1].isdigit():
        stream.fail(f"cannot read the {section} count", line)
    expected = int(words[1])
    found = 0
    while not stream.done():
        line = stream.line()
        words = stream.statement()
        if len(words) < 2 or words[0] != "-":
            stream.fail(f"{section}: statement does not start with '- name'", line)
        found += 1
        if section == "COMPONENTS":
            design.components.append(parse_component(stream, words, line))
        else:
            design.pins.append(parse_port(stream, words, line))
    if found != expected:
        stream.fail(f"{section} holds {found} statements, its header says {expected}")


def parse_component(stream, words, line):
    if len(words) < 3 or words[2] in ("+", "(", ")"):
        stream.fail(f"component {words[1]} has no master", line)
    location = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            line = stream.at(at)
            if at + 5 >= len(words) or words[at + 5] not in ORIENTATIONS:
                stream.fail(f"component {words[1]}: cannot read its placement", line)
            (x, y), = points_of(stream, words[at + 1:at + 5], line, f"component {words[1]}")
            location = (x, y, words[at + 5])
    return (words[1], words[2], location, line)


def parse_port(stream, words, line):
    port = Port(words[1])
    group = None
    index = 2
    while index < len(words):
        line = stream.at(index)
        if words[index] != "+":
            stream.fail(f"pin {port.name}: unexpected '{words[index]}'", line)
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key == "SPECIAL":
            port.special = True
            continue
        if key == "USE":
            port.use = words[index]
        elif key == "PORT":
            group = {"shapes": [], "location": None}
            port.groups.append(group)
            continue
        elif key in ("LAYER", "POLYGON"):
            if group is None:
                group = {"shapes": [], "location": None}
                port.groups.append(group)
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            end = index
            while end < len(words) and words[end] == "(":
                end += 4
            points = points_of(stream, words[index:end], line, f"pin {port.name}")
            if len(points) < 2 or (key == "LAYER" and len(points) != 2):
                stream.fail(f"pin {port.name}: cannot read its {key} shape", line)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            group["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end
            continue
        elif key in ("PLACED", "FIXED", "COVER"):
            if group is None:
                group = {"shapes": [], "location": None}
                port.groups.append(group)
            if index + 4 >= len(words) or words[index + 4] not in ORIENTATIONS:
                stream.fail(f"pin {port.name}: cannot read its placement", line)
            (x, y), = points_of(stream, words[index:index + 4], line, f"pin {port.name}")
            group["location"] = (x, y, words[index + 4])
            index += 5
            continue
        while index < len(words) and words[index] != "+":
            index += 1
    return port


# Geometry, with orientations as the LEF/DEF reference defines them
def place_box(box, width, height, x, y, orientation):
    x1, y1, x2, y2 = box
    corners = [transform(px, py, width, height, orientation) for px, py in ((x1, y1), (x2, y2))]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def transform(px, py, width, height, orientation):
    return {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W": (height - py, px),
        "E": (py, width - px),
        "FW": (py, px),
        "FE": (height - py, width - px),
    }[orientation]


def footprint(width, height, orientation):
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def rotate_pin(box, orientation):
    # Shapes of a DEF pin turn about its placement point
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Report
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, value, limit, ok, details=()):
        self.passed += ok
        self.failed += not ok
        print(f"check {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
        if not ok:
            for detail in list(details)[:8]:
                print(f"  {detail}")
            if len(details) > 8:
                print(f"  and {len(details) - 8} more")


def um(value, dbu):
    return value / dbu


def read_lefs(paths):
    sites, macros = {}, {}
    for path in paths:
        print(f"floorplan: reading {path}")
        parse_lef(path, sites, macros)
    return sites, macros


# Slice utilization
# Standard cells (logic, buffers, clock and hold cells), tap cells and macros are counted over the core, as the
# slice outline was sized at RTL freeze. The kit's fill and decap cells are class CORE SPACER and stay out,
# because fill insertion puts them wherever the rows are empty. The core is the bounding box of the rows.
def check_slice(arguments, report):
    sites, macros = read_lefs(arguments.lef)
    print(f"floorplan: reading {arguments.def_file}")
    design = parse_def(arguments.def_file, ("COMPONENTS",))
    dbu = design.dbu

    if not design.rows:
        raise InputError(f"{design.path}: no ROW, so the core is unknown")
    core = None
    for site, x, y, orientation, counts, steps, line in design.rows:
        if site not in sites:
            raise InputError(f"{design.path}:{line}: row site {site} is in no LEF")
        if orientation not in ("N", "S", "FN", "FS"):
            raise InputError(f"{design.path}:{line}: row orientation {orientation} is not supported")
        width, height = (round(size * dbu) for size in sites[site])
        box = (x, y, x + (counts[0] - 1) * steps[0] + width, y + (counts[1] - 1) * steps[1] + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    core_area = um(core[2] - core[0], dbu) * um(core[3] - core[1], dbu)

    totals = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    for name, master, location, line in design.components:
        if master not in macros:
            raise InputError(f"{design.path}:{line}: master {master} of {name} is in no LEF")
        macro = macros[master]
        kind = macro.kind or ""
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            group = "taps"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            raise InputError(f"{design.path}:{line}: master {master} has class '{kind}', which is not counted")
        totals[group][0] += 1
        totals[group][1] += macro.size[0] * macro.size[1]

    for group, (count, area) in totals.items():
        print(f"floorplan: {group} {count} instances, {area:.2f} um2")
    used = totals["cells"][1] + totals["taps"][1] + totals["macros"][1]
    print(f"floorplan: core {um(core[2] - core[0], dbu):.3f} x {um(core[3] - core[1], dbu):.3f} um, "
          f"{core_area:.2f} um2")
    utilization = 100.0 * used / core_area
    report.check("slice_utilization", f"{utilization:.2f}", f"<={arguments.utilization_limit:.2f}",
                 utilization <= arguments.utilization_limit + 1e-9,
                 [f"{used:.2f} um2 of cells, taps and macros over {core_area:.2f} um2 of core"])


# Top channels, slice placement and pin edges
def check_top(arguments, report):
    sites, macros = read_lefs([arguments.slice_lef])
    if arguments.slice_master not in macros:
        raise InputError(f"{arguments.slice_lef}: no macro {arguments.slice_master}")
    master = macros[arguments.slice_master]
    print(f"floorplan: reading {arguments.def_file}")
    design = parse_def(arguments.def_file, ("COMPONENTS", "PINS"))
    dbu = design.dbu
    die = design.die
    width, height = (round(size * dbu) for size in master.size)
    origin = tuple(round(value * dbu) for value in master.origin)

    # Find the slices
    slices = []
    for name, model, location, line in design.components:
        if model != arguments.slice_master:
            continue
        if location is None:
            slices.append((name, None, None))
            continue
        x, y, orientation = location
        placed_width, placed_height = footprint(width, height, orientation)
        slices.append((name, (x, y, x + placed_width, y + placed_height), orientation))
    unplaced = [name for name, box, orientation in slices if box is None]
    report.check("slice_count", len(slices) - len(unplaced), f"=={arguments.slices}",
                 len(slices) - len(unplaced) == arguments.slices,
                 [f"{name} is not placed" for name in unplaced] or
                 [f"{len(slices)} instances of {arguments.slice_master}"])
    slices = [entry for entry in slices if entry[1] is not None]
    if not slices:
        report.check("slice_grid", "none", "==0", False, ["no placed slice, so nothing else can be checked"])
        return

    # Overlaps and the die
    clashes = []
    for index, (name, box, orientation) in enumerate(slices):
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            clashes.append(f"{name} reaches outside the die")
        for other, other_box, other_orientation in slices[index + 1:]:
            if overlap(box, other_box):
                clashes.append(f"{name} overlaps {other}")
    report.check("slice_overlap", len(clashes), "==0", not clashes, clashes)

    # Arrange the slices in two rows of columns
    # Slices are numbered column by column from the west, south first, and every column stands on one x.
    by_y = sorted({box[1] for name, box, orientation in slices})
    by_x = sorted({box[0] for name, box, orientation in slices})
    faults = []
    if len(by_y) != 2:
        faults.append(f"slices stand at {len(by_y)} heights, not in two rows")
    if len(by_x) * 2 != len(slices):
        faults.append(f"slices stand at {len(by_x)} x positions for {len(slices)} slices")
    for name, box, orientation in slices:
        match = re.fullmatch(r"u_slice_(\d+)", name.replace("\\", ""))
        if not match:
            faults.append(f"{name} does not follow the name u_slice_N")
            continue
        index = int(match.group(1))
        column, row = index // 2, index % 2
        if column >= len(by_x) or by_x[column] != box[0] or row >= len(by_y) or by_y[row] != box[1]:
            faults.append(f"{name} is not at column {column}, {'north' if row else 'south'} row")
    report.check("slice_grid", len(faults), "==0", not faults, faults)

    # Measure the channels
    rows = [sorted((entry for entry in slices if entry[1][1] == y), key=lambda entry: entry[1][0]) for y in by_y]
    channel_limit = f"{arguments.channel_min:.3f}..{arguments.channel_max:.3f}"
    for row in rows:
        for west, east in zip(row, row[1:]):
            gap = um(east[1][0] - west[1][2], dbu)
            report.check(f"channel.{west[0]}-{east[0]}", f"{gap:.3f}", channel_limit,
                         arguments.channel_min - 1e-6 <= gap <= arguments.channel_max + 1e-6,
                         [f"{west[0]} ends at x {um(west[1][2], dbu):.3f}, {east[0]} starts at {um(east[1][0], dbu):.3f}"])
    if len(rows) == 2:
        for south in rows[0]:
            above = [north for north in rows[1] if north[1][0] < south[1][2] and south[1][0] < north[1][2]]
            for north in above:
                gap = um(north[1][1] - south[1][3], dbu)
                report.check(f"spine.{south[0]}-{north[0]}", f"{gap:.3f}", f">={arguments.spine_min:.3f}",
                             gap >= arguments.spine_min - 1e-6)
    for name, box, orientation in rows[0]:
        gap = um(box[1] - die[1], dbu)
        report.check(f"strip.{name}", f"{gap:.3f}", f">={arguments.strip_min:.3f}", gap >= arguments.strip_min - 1e-6)
    if len(rows) == 2:
        for name, box, orientation in rows[1]:
            gap = um(die[3] - box[3], dbu)
            report.check(f"margin_north.{name}", f"{gap:.3f}", f">={arguments.margin_min:.3f}",
                         gap >= arguments.margin_min - 1e-6)
    for row in rows:
        west, east = row[0], row[-1]
        gap = um(west[1][0] - die[0], dbu)
        report.check(f"margin_west.{west[0]}", f"{gap:.3f}", f">={arguments.margin_min:.3f}",
                     gap >= arguments.margin_min - 1e-6)
        gap = um(die[2] - east[1][2], dbu)
        report.check(f"margin_east.{east[0]}", f"{gap:.3f}", f">={arguments.margin_min:.3f}",
                     gap >= arguments.margin_min - 1e-6)

    # Slice pins on the top's tracks and on the edge that faces the spine
    # The south row faces the spine with its north edge and the mirrored north row with its south edge.
    signal_pins = [pin for pin in master.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal_pins:
        raise InputError(f"{arguments.slice_lef}: macro {arguments.slice_master} has no signal pin")
    print(f"floorplan: {len(slices)} slices of {arguments.slice_master}, {len(signal_pins)} signal pins each")
    middle = (by_y[0] + by_y[-1] + height) / 2
    for name, box, orientation in slices:
        facing = "north" if (box[1] + box[3]) / 2 < middle else "south"
        if len(by_y) != 2:
            facing = None
        off_track, off_edge = [], []
        for pin in signal_pins:
            if not pin.shapes:
                off_edge.append(f"{pin.name} has no shape")
                continue
            placed = []
            for layer, x1, y1, x2, y2 in pin.shapes:
                local = tuple(round(value * dbu) for value in (x1, y1, x2, y2))
                local = (local[0] + origin[0], local[1] + origin[1], local[2] + origin[0], local[3] + origin[1])
                placed.append((layer, place_box(local, width, height, box[0], box[1], orientation)))
            edges = set()
            for layer, shape in placed:
                edges |= {edge for edge, touch in (("west", shape[0] == box[0]), ("south", shape[1] == box[1]),
                                                   ("east", shape[2] == box[2]), ("north", shape[3] == box[3])) if touch}
            if facing is None or edges != {facing}:
                off_edge.append(f"{pin.name} on {', '.join(sorted(edges)) or 'no edge'}, "
                                f"facing edge {facing or 'unknown'}")
            for layer, shape in placed:
                across = "X" if shape[1] == box[1] or shape[3] == box[3] else "Y"
                centre2 = shape[0] + shape[2] if across == "X" else shape[1] + shape[3]
                grids = design.tracks.get((layer, across), [])
                if not any((centre2 - 2 * first) % (2 * step) == 0 and
                           0 <= (centre2 - 2 * first) // (2 * step) < count for first, count, step in grids):
                    off_track.append(f"{pin.name} at {um(centre2 / 2, dbu):.3f} is off the {layer} {across} tracks")
                    break
        report.check(f"slice_on_track.{name}", len(off_track), "==0", not off_track, off_track)
        report.check(f"slice_pin_edge.{name}", len(off_edge), "==0", not off_edge, off_edge)

    # Top ports on their edges
    # Sequencer ports, clk and rst_n are centred on the south edge. AHB-Lite and scan ports stand on the west
    # edge within the spine, the band between the two rows of slices.
    spine = (max(box[3] for name, box, orientation in rows[0]), min(box[1] for name, box, orientation in rows[-1]))
    groups = {"scan": [], "ahb": [], "seq": [], "other": []}
    south_span = []
    checked = 0
    counted = {"scan": 0, "ahb": 0, "seq": 0}
    for port in design.pins:
        if port.special or port.use in ("POWER", "GROUND"):
            continue
        name = port.name
        checked += 1
        if name.startswith("scan_"):
            group, edge = "scan", "west"
        elif name.startswith("ahb_"):
            group, edge = "ahb", "west"
        elif name.startswith("seq_") or name in ("clk", "rst_n"):
            group, edge = "seq", "south"
        else:
            groups["other"].append(f"{name} has no edge in the plan")
            continue
        counted[group] += 1
        shapes = []
        for entry in port.groups:
            if entry["location"] is None:
                continue
            x, y, orientation = entry["location"]
            for layer, x1, y1, x2, y2 in entry["shapes"]:
                turned = rotate_pin((x1, y1, x2, y2), orientation)
                shapes.append((turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y))
        if not shapes:
            groups[group].append(f"{name} is not placed")
            continue
        edges = set()
        for shape in shapes:
            edges |= {side for side, touch in (("west", shape[0] == die[0]), ("south", shape[1] == die[1]),
                                               ("east", shape[2] == die[2]), ("north", shape[3] == die[3])) if touch}
        if edges != {edge}:
            groups[group].append(f"{name} on {', '.join(sorted(edges)) or 'no edge'}, not {edge}")
        elif edge == "west" and not all(spine[0] <= shape[1] and shape[3] <= spine[1] for shape in shapes):
            groups[group].append(f"{name} at y {um(shapes[0][1], dbu):.3f} is outside the spine "
                                 f"({um(spine[0], dbu):.3f} to {um(spine[1], dbu):.3f})")
        if edges == {"south"} and name.startswith("seq_"):
            south_span += [shape[0] for shape in shapes] + [shape[2] for shape in shapes]
    print(f"floorplan: {checked} signal ports")
    for group, count in counted.items():
        if count == 0:
            groups[group].append(f"no {group}_ port in the DEF, so the edge rule judges nothing")
    for group, faults in groups.items():
        report.check(f"port_edge.{group}", len(faults), "==0", not faults, faults)

    # Sequencer ports centred
    # The span may stand off the die's centre by half the middle channel, which keeps it under the trunk.
    if south_span:
        offset = um((min(south_span) + max(south_span)) / 2 - (die[0] + die[2]) / 2, dbu)
        report.check("seq_centre", f"{abs(offset):.3f}", f"<={arguments.centre_tolerance:.3f}",
                     abs(offset) <= arguments.centre_tolerance + 1e-6,
                     [f"sequencer ports span x {um(min(south_span), dbu):.3f} to {um(max(south_span), dbu):.3f}, "
                      f"their middle {offset:+.3f} um from the die's"])
    else:
        report.check("seq_centre", "none", f"<={arguments.centre_tolerance:.3f}", False, ["no sequencer port placed"])


def main():
    parser = argparse.ArgumentParser(description="Floorplan checks of the slice and the top")
    modes = parser.add_subparsers(dest="mode", required=True)
    slice_mode = modes.add_parser("slice", help="utilization of the routed slice")
    slice_mode.add_argument("--def", dest="def_file", required=True)
    slice_mode.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    slice_mode.add_argument("--utilization-limit", type=float, default=63.0)
    top_mode = modes.add_parser("top", help="channels, slice placement and pin edges of the top")
    top_mode.add_argument("--def", dest="def_file", required=True)
    top_mode.add_argument("--slice-lef", required=True)
    top_mode.add_argument("--slice-master", default="acl_slice")
    top_mode.add_argument("--slices", type=int, default=8)
    top_mode.add_argument("--channel-min", type=float, default=11.952)
    top_mode.add_argument("--channel-max", type=float, default=12.0)
    top_mode.add_argument("--spine-min", type=float, default=40.0)
    top_mode.add_argument("--strip-min", type=float, default=12.0)
    top_mode.add_argument("--margin-min", type=float, default=5.0)
    top_mode.add_argument("--centre-tolerance", type=float, default=5.976)
    arguments = parser.parse_args()

    report = Report()
    try:
        if arguments.mode == "slice":
            check_slice(arguments, report)
        else:
            check_top(arguments, report)
    except InputError as error:
        print(f"floorplan: error: {error}")
        print(f"floorplan: {report.passed} passed, {report.failed + 1} failed (the input could not be read)")
        return 2
    except (IndexError, KeyError, ValueError) as error:
        print(f"floorplan: error: a statement of the input is cut short or malformed ({type(error).__name__}: {error})")
        print(f"floorplan: {report.passed} passed, {report.failed + 1} failed (the input could not be read)")
        return 2
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
