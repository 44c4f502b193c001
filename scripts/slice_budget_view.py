#!/usr/bin/env python3
"""Slice timing view at the slice input budget"""

import argparse
import re
import sys

# Sign-off times the top against the slice's own view, whose setup arcs leave the top whatever the slice's
# internal path does not use. The top's flow reads this copy of the slow view instead, in which no lookup or update
# input's setup is below the floor, so that the flow holds each such input to the slice input budget.
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def progress(message):
    print(f"slice-budget-view: {message}", flush=True)


def fail(message, code=1):
    print(f"slice-budget-view: FAIL ({message})", flush=True)
    sys.exit(code)


def raise_values(line, floor):
    inside = line.split('"')
    raised = 0
    for index in range(1, len(inside), 2):
        numbers = []
        for text in inside[index].split(","):
            value = float(text)
            if value < floor:
                value = floor
                raised += 1
            numbers.append(f"{value:g}")
        inside[index] = ",".join(numbers)
    return '"'.join(inside), raised


def rewrite(lines, pattern, floor):
    out = []
    depth = 0
    pin = None
    pin_depth = 0
    timing_depth = None
    setup = False
    pins, arcs, values = set(), 0, 0
    for line in lines:
        match = PIN.match(line)
        if match and pin is None and re.fullmatch(pattern, match.group(1).split("[")[0]):
            pin, pin_depth = match.group(1), depth
        if pin is not None and re.match(r"^\s*timing\(\)\s*\{", line):
            timing_depth, setup = depth, False
        if timing_depth is not None and re.match(r"^\s*timing_type\s*:\s*setup_rising\s*;", line):
            setup = True
            pins.add(pin)
            arcs += 1
        if setup and '"' in line and (line.lstrip().startswith("values") or line.lstrip().startswith('"')):
            line, raised = raise_values(line, floor)
            values += raised
        out.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail("a group closes that never opened", 2)
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, setup = None, False
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        fail("the library never closes", 2)
    return out, pins, arcs, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", default="rst|cmp_.*|rule_.*|upd_.*")
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--least-pins", type=int, default=1)
    arguments = parser.parse_args()

    # Raise the setup arcs of the budgeted inputs
    try:
        with open(arguments.view) as source:
            lines = source.read().split("\n")
    except OSError as error:
        fail(f"cannot read {arguments.view}: {error}", 2)
    if not any(line.startswith("library") for line in lines[:5]):
        fail(f"{arguments.view} is not a Liberty library", 2)
    progress(f"{arguments.view}: setup of inputs matching {arguments.pins} raised to {arguments.floor:g} ps at least")
    out, pins, arcs, values = rewrite(lines, arguments.pins, arguments.floor)

    # Check what changed
    changed = [index for index, (old, new) in enumerate(zip(lines, out)) if old != new]
    if len(lines) != len(out):
        fail("the line count changed")
    if len(pins) < arguments.least_pins:
        fail(f"{len(pins)} input pins with a setup arc, fewer than {arguments.least_pins}")
    for index in changed:
        if not (lines[index].lstrip().startswith("values") or lines[index].lstrip().startswith('"')):
            fail(f"line {index + 1} changed outside a table")
        before = [float(text) for text in NUMBER.findall(lines[index])]
        after = [float(text) for text in NUMBER.findall(out[index])]
        if len(before) != len(after) or any(new < old for old, new in zip(before, after)):
            fail(f"line {index + 1} lost or lowered a value")
    progress(f"{len(pins)} input pins, {arcs} setup arcs, {values} table values raised on {len(changed)} lines")
    with open(arguments.out, "w") as target:
        target.write("\n".join(out))
    progress(f"PASS, written to {arguments.out}")


if __name__ == "__main__":
    main()
