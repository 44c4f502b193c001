#!/usr/bin/env python3
"""H-tree stage table from the stage lines of both corners and the routed DEF."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
COLUMNS = ("driver", "cell", "net", "fanout", "wire_cap_ff", "pin_cap_ff", "load", "input_late", "load_early",
           "load_late", "cell_delay", "wire_delay")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:STYLE\s+\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")


def fail(message):
    print(f"htree-stages: FAIL ({message})")
    sys.exit(1)


# Read wire length by layer of the named nets
def wire_lengths(path, nets):
    lengths = {}
    units = None
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in nets else None
                if current:
                    lengths[current] = collections.Counter()
                continue
            if current is None:
                continue
            for match in SEGMENT.finditer(text):
                layer = match.group(1)
                previous = None
                for x, y in POINT.findall(match.group(2)):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        lengths[current][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    previous = (x, y)
    if units is None:
        fail(f"no units in {path}")
    missing = sorted(set(nets) - set(lengths))
    if missing:
        fail(f"nets not in {path}: {', '.join(missing[:5])}")
    return lengths


# Read the stage lines of one corner
def stage_lines(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if not header or header[0] != "stage":
            fail(f"no header in {path}")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"no column {', '.join(missing)} in {path}")
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"no stage lines in {path}")
    return rows


# Format one corner's delays and arrivals at a load
def timing(row):
    early = float(row["load_early"])
    late = float(row["load_late"])
    return (f"{float(row['cell_delay']):7.1f} {float(row['wire_delay']):7.1f} {early:8.1f} {late:7.1f} "
            f"{(early + late) / 2:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    slow = stage_lines(arguments.slow)
    fast = {(row["driver"], row["load"]): row for row in stage_lines(arguments.fast)}
    nets = {row["net"] for row in slow}
    lengths = wire_lengths(arguments.def_path, nets)

    # Keep the tree itself: the port, the nodes and the taps, without the branches to the top's registers
    print(arguments.title)
    print()
    print("Times in ps of the rising edge, capacitance in fF, wire in um. Each corner gives the load's early and")
    print("late arrival, derated as the constraints derate them, and their mean, which is the arrival that the")
    print("clock report and the H-tree report judge. The cell and wire delays are late. Wire delay runs from the")
    print("driver's output to the load's input. The layers are those of the driver's whole net.")
    print()
    header = (f"{'driver':28} {'cell':22} {'load':30} {'fo':>2} {'wire':>6} {'M6':>6} {'M7':>6} {'other':>6} "
              f"{'Cwire':>6} {'Cpin':>5} {'cell SS':>7} {'wire SS':>7} {'early SS':>8} {'late SS':>7} {'mean SS':>7} "
              f"{'cell FF':>7} {'wire FF':>7} {'early FF':>8} {'late FF':>7} {'mean FF':>7}")
    print(header)
    print("-" * len(header))
    for row in sorted(slow, key=lambda row: (float(row["input_late"]), float(row["load_late"]))):
        if "branch" in row["driver"] or "branch" in row["load"]:
            continue
        other = fast.get((row["driver"], row["load"]))
        if other is None:
            fail(f"no fast line for {row['driver']} -> {row['load']}")
        length = lengths[row["net"]]
        total = sum(length.values())
        rest = total - length["M6"] - length["M7"]
        driver = row["driver"].replace("_buffer", "").replace("htree_", "")
        load = row["load"].replace("_buffer/A", "").replace("htree_", "")
        print(f"{driver:28} {row['cell']:22} {load:30} {int(row['fanout']):2d} {total:6.1f} {length['M6']:6.1f} "
              f"{length['M7']:6.1f} {rest:6.1f} {float(row['wire_cap_ff']):6.2f} {float(row['pin_cap_ff']):5.2f} "
              f"{timing(row)} {timing(other)}")


if __name__ == "__main__":
    main()
