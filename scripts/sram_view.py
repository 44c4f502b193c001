#!/usr/bin/env python3
"""SRAM timing view without power"""

import argparse
import os
import sys
from collections import Counter

# Groups and attributes that state power. Sign-off adds power.macro_mw to what Liberty states, so the view keeps
# the kit's timing and states no power, and each SRAM counts at the specification's figure alone.
POWER_GROUPS = ("internal_power", "leakage_power", "dynamic_current", "leakage_current")
LEAKAGE_ATTRIBUTE = "cell_leakage_power"
PUNCTUATION = "(){}:;,"


class InputError(Exception):
    pass


def progress(message):
    print(f"sram-view: {message}", flush=True)


class Token:
    def __init__(self, text, start, end, newline):
        self.text = text
        self.start = start
        self.end = end
        self.newline = newline


class Group:
    def __init__(self, name, arguments, start):
        self.name = name
        self.arguments = arguments
        self.children = []
        self.start = start
        self.end = start


class Attribute:
    def __init__(self, name, values, start, end):
        self.name = name
        self.values = values
        self.start = start
        self.end = end


# Split Liberty text into tokens, with comments and line continuations left out
def tokenize(text, path):
    tokens = []
    position = 0
    newline = True
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\n":
            newline = True
            position += 1
        elif character.isspace():
            position += 1
        elif text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                raise InputError(f"{path}: comment never closes")
            newline = newline or "\n" in text[position:close]
            position = close + 2
        elif text.startswith("//", position):
            close = text.find("\n", position)
            position = length if close < 0 else close
        elif character == "\\":
            # Take a backslash before the end of a line as a continuation
            following = position + 1
            while following < length and text[following] in " \t\r":
                following += 1
            if following < length and text[following] != "\n":
                raise InputError(f"{path}: stray backslash at line {text.count(chr(10), 0, position) + 1}")
            position = following + 1
        elif character == '"':
            close = position + 1
            while close < length and text[close] != '"':
                close += 2 if text[close] == "\\" else 1
            if close >= length:
                raise InputError(f"{path}: string never closes")
            tokens.append(Token(text[position:close + 1], position, close + 1, newline))
            newline = False
            position = close + 1
        elif character in PUNCTUATION:
            tokens.append(Token(character, position, position + 1, newline))
            newline = False
            position += 1
        else:
            end = position
            while end < length and not text[end].isspace() and text[end] not in PUNCTUATION + '"\\' \
                    and not text.startswith("/*", end):
                end += 1
            tokens.append(Token(text[position:end], position, end, newline))
            newline = False
            position = end
    return tokens


# Build the tree of groups and attributes
def parse(text, path):
    tokens = tokenize(text, path)
    root = Group("", [], 0)
    stack = [root]
    index = 0

    def fault(message, token):
        line = text.count("\n", 0, token.start) + 1
        raise InputError(f"{path}: {message} at line {line} ('{token.text}')")

    while index < len(tokens):
        token = tokens[index]
        if token.text == "}":
            if len(stack) == 1:
                fault("unmatched brace", token)
            stack[-1].end = token.end
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index].text == ";" and not tokens[index].newline:
                index += 1
            continue
        if token.text == ";":
            index += 1
            continue
        if token.text in PUNCTUATION:
            fault("statement begins with punctuation", token)
        name = token.text
        if index + 1 >= len(tokens):
            fault("statement ends early", token)
        marker = tokens[index + 1]
        if marker.text == ":":
            # Simple attribute, up to its semicolon, a new line or a closing brace
            values = []
            index += 2
            while index < len(tokens) and tokens[index].text not in (";", "}") \
                    and not (values and tokens[index].newline):
                values.append(tokens[index])
                index += 1
            if not values:
                fault("attribute has no value", token)
            end = values[-1].end
            if index < len(tokens) and tokens[index].text == ";":
                end = tokens[index].end
                index += 1
            stack[-1].children.append(Attribute(name, values, token.start, end))
        elif marker.text == "(":
            close = index + 2
            while close < len(tokens) and tokens[close].text != ")":
                if tokens[close].text in "{};":
                    fault("argument list never closes", token)
                close += 1
            if close >= len(tokens):
                fault("argument list never closes", token)
            arguments = tokens[index + 2:close]
            following = close + 1
            if following < len(tokens) and tokens[following].text == "{":
                group = Group(name, arguments, token.start)
                stack[-1].children.append(group)
                stack.append(group)
                index = following + 1
            else:
                # Complex attribute, with or without its semicolon
                end = tokens[close].end
                if following < len(tokens) and tokens[following].text == ";":
                    end = tokens[following].end
                    following += 1
                stack[-1].children.append(Attribute(name, arguments, token.start, end))
                index = following
        else:
            fault("expected ':' or '('", marker)
    if len(stack) != 1:
        raise InputError(f"{path}: group {stack[-1].name} never closes")
    libraries = [child for child in root.children if isinstance(child, Group) and child.name == "library"]
    if len(libraries) != 1 or len(root.children) != 1:
        raise InputError(f"{path}: expected one library group and nothing beside it")
    return libraries[0]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")


def walk(group, parents=()):
    for child in group.children:
        yield child, parents + (group,)
        if isinstance(child, Group):
            yield from walk(child, parents + (group,))


def cells(library):
    return [child for child in library.children if isinstance(child, Group) and child.name == "cell"]


def label(group):
    return f"{group.name}({' '.join(token.text for token in group.arguments)})"


# Edits that take out each power group with its line, and set each cell's leakage to 0
def power_edits(text, library):
    edits = []
    for node, parents in walk(library):
        if isinstance(node, Group) and node.name in POWER_GROUPS:
            if any(parent.name in POWER_GROUPS for parent in parents):
                continue
            start = text.rfind("\n", 0, node.start) + 1
            if text[start:node.start].strip():
                start = node.start
            end = node.end
            rest = text.find("\n", end)
            if rest >= 0 and not text[end:rest].strip():
                end = rest + 1
            edits.append((start, end, "", f"{node.name} in {label(parents[-1])}"))
    for cell in cells(library):
        leakage = [child for child in cell.children if isinstance(child, Attribute) and child.name == LEAKAGE_ATTRIBUTE]
        if leakage:
            for attribute in leakage:
                edits.append((attribute.values[0].start, attribute.values[-1].end, "0",
                              f"{LEAKAGE_ATTRIBUTE} of {label(cell)} from {attribute.values[0].text} to 0"))
        else:
            # State a leakage of 0 where the cell leaves it to the library's default
            opening = text.find("{", cell.start) + 1
            edits.append((opening, opening, f"\n    {LEAKAGE_ATTRIBUTE} : 0;", f"{LEAKAGE_ATTRIBUTE} of {label(cell)} set to 0"))
    return edits


def apply_edits(text, edits):
    for start, end, replacement, _ in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def make_view(kit_path, out_path):
    text = read_text(kit_path)
    library = parse(text, kit_path)
    if not cells(library):
        raise InputError(f"{kit_path}: no cell")
    edits = power_edits(text, library)
    removed = Counter(edit[3].split(" ")[0] for edit in edits if edit[2] == "")
    for _, _, _, what in edits:
        if what.startswith(LEAKAGE_ATTRIBUTE):
            progress(what)
    progress("removed " + (", ".join(f"{count} {name}" for name, count in sorted(removed.items())) or "no power group"))
    header = (f"/* Generated by scripts/sram_view.py from {os.path.basename(kit_path)} of the kit: its timing, pins and "
              f"attributes, with no internal or leakage power */\n")
    view = header + apply_edits(text, edits)
    folder = os.path.dirname(out_path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(view)
    progress(f"wrote {out_path} ({len(view)} characters, {len(text)} in the kit's file)")


# Token stream of a tree without the power groups and the leakage attribute, each token with its place
def stream(group, path=()):
    here = path + (label(group),)
    yield group.name, here
    yield "(", here
    for token in group.arguments:
        yield token.text, here
    yield ") {", here
    for child in group.children:
        if isinstance(child, Group):
            if child.name in POWER_GROUPS:
                continue
            yield from stream(child, here)
        else:
            if child.name == LEAKAGE_ATTRIBUTE:
                continue
            yield child.name, here
            yield ":", here
            for token in child.values:
                yield token.text, here
            yield ";", here
    yield "}", here


def census(library):
    counts = Counter()
    arcs = Counter()
    for node, parents in walk(library):
        if any(parent.name in POWER_GROUPS for parent in parents) or \
                (isinstance(node, Group) and node.name in POWER_GROUPS):
            continue
        if isinstance(node, Group):
            if node.name in ("cell", "pin", "bus", "bundle", "timing"):
                counts[node.name] += 1
            if node.name == "timing":
                kind = [child.values[0].text for child in node.children
                        if isinstance(child, Attribute) and child.name == "timing_type"]
                arcs[kind[0] if kind else "combinational"] += 1
            if any(isinstance(child, Attribute) and child.name == "values" for child in node.children):
                counts["table"] += 1
        elif node.name == "capacitance":
            counts["capacitance"] += 1
    return counts, arcs


# Power that the view still states
def power_left(library):
    left = []
    for node, parents in walk(library):
        if isinstance(node, Group) and node.name in POWER_GROUPS:
            left.append(f"{node.name} group in {label(parents[-1])}")
    for cell in cells(library):
        leakage = [child for child in cell.children if isinstance(child, Attribute) and child.name == LEAKAGE_ATTRIBUTE]
        if not leakage:
            left.append(f"{label(cell)} states no {LEAKAGE_ATTRIBUTE}")
        for attribute in leakage:
            value = " ".join(token.text for token in attribute.values)
            try:
                number = float(value)
            except ValueError:
                number = None
            if number != 0.0:
                left.append(f"{LEAKAGE_ATTRIBUTE} of {label(cell)} is {value}")
    return left


def check_view(kit_path, view_path):
    kit = parse(read_text(kit_path), kit_path)
    view = parse(read_text(view_path), view_path)
    failures = []
    kit_counts, kit_arcs = census(kit)
    view_counts, view_arcs = census(view)
    if not kit_counts["cell"] or not kit_counts["timing"] or not kit_counts["table"]:
        raise InputError(f"{kit_path}: no cell, timing arc or table to compare")
    progress(f"kit {kit_path}")
    progress(f"view {view_path}")
    for name in ("cell", "pin", "bus", "timing", "table", "capacitance"):
        progress(f"{name}: {kit_counts[name]} in the kit, {view_counts[name]} in the view")
    progress("arcs by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kit_arcs.items())))

    # Compare everything but power, token by token
    kit_stream = list(stream(kit))
    view_stream = list(stream(view))
    compared = 0
    for (kit_token, kit_place), (view_token, view_place) in zip(kit_stream, view_stream):
        if kit_token != view_token:
            failures.append(f"timing differs in {' / '.join(kit_place[1:]) or 'library'}: "
                            f"kit '{kit_token}', view '{view_token}'")
            break
        compared += 1
    if not failures and len(kit_stream) != len(view_stream):
        shorter = "view" if len(view_stream) < len(kit_stream) else "kit"
        failures.append(f"timing differs: the {shorter} ends after {compared} of "
                        f"{max(len(kit_stream), len(view_stream))} tokens")
    progress(f"compared {compared} tokens with power groups and {LEAKAGE_ATTRIBUTE} left out of both")

    # Confirm that no power is left
    kit_power = len(power_left(kit))
    left = power_left(view)
    progress(f"power statements: {kit_power} in the kit, {len(left)} in the view")
    failures.extend(f"power left in the view: {item}" for item in left)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write or check an SRAM timing view without power")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("make", help="write the view from the kit's Liberty")
    make.add_argument("--kit", required=True, help="the kit's Liberty of the SRAM")
    make.add_argument("--out", required=True, help="view to write")
    check = commands.add_parser("check", help="hold the view to the kit's timing, and to no power")
    check.add_argument("--kit", required=True, help="the kit's Liberty of the SRAM")
    check.add_argument("--view", required=True, help="view to check")
    arguments = parser.parse_args()

    if arguments.command == "make":
        try:
            make_view(arguments.kit, arguments.out)
        except (InputError, OSError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        return 0
    try:
        failures = check_view(arguments.kit, arguments.view)
    except InputError as error:
        print(f"error: {error}", flush=True)
        progress("FAIL, the check could not run")
        return 2
    for failure in failures:
        print(f"error: {failure}", flush=True)
    if failures:
        progress(f"FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    progress("PASS, timing equals the kit's and no power is left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
