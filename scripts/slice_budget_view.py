#!/usr/bin/env python3
"""Slice timing view at the slice port budgets"""

import argparse
import re
import sys

# Sign-off times the top against the slice's own view, whose arcs leave the top whatever the slice's internal paths
# do not use of their share of each port budget. The top's synthesis, layout and ECO read this copy of the slow
# view instead. Each port's setup arc (an input) or clock-to-output delay (an output) is raised by the setup slack
# that the slice alone keeps at that port against its budget, counted from the mean register arrival, so that the
# top is timed against the budget itself. A port whose slack is negative keeps its arc: the view is never looser
# than the slice.
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
GROUP = re.compile(r"^\s*(\w+)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
# The tables that carry a port's budget: the setup constraint of an input, the delay of an output
INPUT_TABLES = {"rise_constraint", "fall_constraint"}
OUTPUT_TABLES = {"cell_rise", "cell_fall"}


def progress(message):
    print(f"slice-budget-view: {message}", flush=True)


def fail(message, code=1):
    print(f"slice-budget-view: FAIL ({message})", flush=True)
    sys.exit(code)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 3:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}", 2)
    if not slacks:
        fail(f"no port slack in {path}", 2)
    return slacks


def shift_values(line, delta):
    inside = line.split('"')
    count = 0
    for index in range(1, len(inside), 2):
        numbers = []
        for text in inside[index].split(","):
            numbers.append(f"{float(text) + delta:.6g}")
            count += 1
        inside[index] = ",".join(numbers)
    return '"'.join(inside), count


def rewrite(lines, slacks):
    out = []
    depth = 0
    pin, pin_depth, direction = None, 0, None
    timing_depth, kind = None, None
    table_depth, table = None, None
    shifted = {}
    values = 0
    for line in lines:
        match = PIN.match(line)
        if match and pin is None:
            pin, pin_depth, direction = match.group(1), depth, None
        if pin is not None:
            found = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if found and timing_depth is None:
                direction = found.group(1)
            if re.match(r"^\s*timing\(\)\s*\{", line):
                timing_depth, kind = depth, None
            found = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found and timing_depth is not None:
                kind = found.group(1)
            group = GROUP.match(line)
            if group and timing_depth is not None and "{" in line:
                table_depth, table = depth, group.group(1)
        wanted = (pin in slacks and table is not None and
                  ((direction == "input" and kind == "setup_rising" and table in INPUT_TABLES) or
                   (direction == "output" and kind == "rising_edge" and table in OUTPUT_TABLES)))
        if wanted and '"' in line and (line.lstrip().startswith("values") or line.lstrip().startswith('"')):
            delta = max(0.0, slacks[pin])
            line, count = shift_values(line, delta)
            values += count
            shifted[pin] = delta
        out.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail("a group closes that never opened", 2)
        if table_depth is not None and depth <= table_depth:
            table_depth, table = None, None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, kind = None, None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        fail("the library never closes", 2)
    return out, shifted, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--slacks", required=True, help="port_slacks.txt of the slice alone at the view's corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--least-pins", type=int, default=1)
    arguments = parser.parse_args()

    try:
        with open(arguments.view) as source:
            lines = source.read().split("\n")
    except OSError as error:
        fail(f"cannot read {arguments.view}: {error}", 2)
    if not any(line.startswith("library") for line in lines[:5]):
        fail(f"{arguments.view} is not a Liberty library", 2)
    slacks = read_slacks(arguments.slacks)
    progress(f"{arguments.view}: ports' arcs raised by the slice's own setup slack in {arguments.slacks}")
    out, shifted, values = rewrite(lines, slacks)

    # Check what changed: only table values, each raised by its port's slack, and every port found
    if len(lines) != len(out):
        fail("the line count changed")
    changed = [index for index, (old, new) in enumerate(zip(lines, out)) if old != new]
    for index in changed:
        if not (lines[index].lstrip().startswith("values") or lines[index].lstrip().startswith('"')):
            fail(f"line {index + 1} changed outside a table")
        before = [float(text) for text in NUMBER.findall(lines[index])]
        after = [float(text) for text in NUMBER.findall(out[index])]
        if len(before) != len(after) or any(new < old - 1e-6 for old, new in zip(before, after)):
            fail(f"line {index + 1} lost or lowered a value")
    timed = [port for port, slack in slacks.items() if port not in shifted]
    if timed:
        fail(f"{len(timed)} ports of the slack file have no setup or output arc in the view, such as {timed[0]}")
    if len(shifted) < arguments.least_pins:
        fail(f"{len(shifted)} ports shifted, fewer than {arguments.least_pins}")
    raised = sorted(shifted.values())
    progress(f"{len(shifted)} ports, {values} table values on {len(changed)} lines, raised by "
             f"{raised[0]:.1f} to {raised[-1]:.1f} ps ({sum(1 for value in raised if value == 0)} kept)")
    with open(arguments.out, "w") as target:
        target.write("\n".join(out))
    progress(f"PASS, written to {arguments.out}")


if __name__ == "__main__":
    main()
