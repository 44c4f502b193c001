#!/usr/bin/env python3
"""SLVT share of a routed level"""

import argparse
import re
import sys

# Counted as the flow's stage reports and the ECO's recovery count: no macro, tap, filler or decap cell
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message, code=2):
    print(f"vt-share: error: {message}")
    print("vt-share: FAIL (the input could not be read)")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="cell LEFs, to measure the hold buffers' area")
    arguments = parser.parse_args()

    # Read the components
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{arguments.def_file}: no COMPONENTS section")
    declared = int(start.group(1))
    masters = []
    names = []
    for statement in text[start.end():end.start()].split(";"):
        match = COMPONENT.match(statement)
        if match:
            masters.append(match.group(2))
            names.append(match.group(1))
    if len(masters) != declared:
        fail(f"{arguments.def_file}: {len(masters)} components read, {declared} declared")

    # Count the flavors
    counted = [name for name in masters if name not in arguments.macros and not SKIPPED.match(name)]
    if not counted:
        fail("no cell to count")
    slvt = sum(1 for name in counted if name.endswith("_SL"))
    share = 100.0 * slvt / len(counted)
    print(f"vt-share: {arguments.def_file}: {len(masters)} components, {len(counted)} cells counted, {slvt} SLVT")
    # The hold buffers' share of cell area, as the stage reports count it (cells that the hold repair names
    # hold<N>), measured and not judged here
    if arguments.lefs:
        sizes = {}
        for lef in arguments.lefs:
            try:
                lef_text = open(lef).read()
            except OSError as error:
                fail(f"cannot read {lef}: {error}")
            for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text,
                                                   re.M | re.S):
                sizes[macro] = float(width) * float(height)
        area = hold = 0.0
        holds = 0
        for name, master in zip(names, masters):
            if master in arguments.macros or SKIPPED.match(master):
                continue
            if master not in sizes:
                fail(f"no size of {master} in the LEFs given")
            area += sizes[master]
            if re.fullmatch(r"hold\d+", name):
                hold += sizes[master]
                holds += 1
        print(f"vt-share: {holds} hold buffers, {hold:.1f} of {area:.1f} um2 of cells, {100.0 * hold / area:.2f}%")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check slvt_pct {share:.1f}% <={arguments.limit:g}% {verdict}")
    print(f"vt-share: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
