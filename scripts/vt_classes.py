#!/usr/bin/env python3
"""SLVT cells of a routed top by class and setup slack, from scripts/vt_classes.tcl's lines"""

import collections
import sys

BINS = ("<50", "<100", "<150", ">=150")


def kind(name, master, clocked):
    """The class of a cell, by the names that the flow's steps give"""
    if name.startswith(("htree_branch_east", "htree_branch_west", "htree_branch_column", "htree_branch_strip")):
        return "H-tree branch delay chains"
    if name.startswith("htree_skew"):
        return "H-tree group drivers"
    if name.startswith("htree_"):
        return "H-tree nodes and taps"
    if name.startswith(("clkbuf", "clkload", "clknet")):
        return "tree builder's buffers"
    if "ICG" in master:
        return "clock gates"
    if name.startswith("scan_en"):
        return "scan enable tree"
    if name.startswith(("scan_in_pipe", "scan_out_pipe")):
        return "scan pipeline flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("rebuffer"):
        return "repair: rebuffering"
    if name.startswith(("load_slew", "max_length")):
        return "repair: slew and length buffers"
    if name.startswith("remap"):
        return "repair: rebuilt logic"
    if name.startswith(("input", "output")):
        return "port buffers"
    if "DFF" in master or "SDF" in master:
        return "registers"
    if clocked == "1":
        return "other clock cells"
    return "logic from synthesis"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_classes.py CELLS.txt")
    cells = collections.Counter()
    slvt = collections.Counter()
    bins = collections.defaultdict(collections.Counter)
    try:
        lines = open(sys.argv[1]).read().split("\n")
    except OSError as error:
        sys.exit(f"vt-classes: cannot read {sys.argv[1]}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"vt-classes: unparsed line {number}: {line}")
        name, master, clocked, worst = fields
        group = kind(name, master, clocked)
        cells[group] += 1
        if master.endswith("_SL"):
            slvt[group] += 1
            if worst == "INF":
                bins[group]["untimed"] += 1
            else:
                value = float(worst)
                bins[group][BINS[0] if value < 50 else BINS[1] if value < 100 else BINS[2] if value < 150 else BINS[3]] += 1
    total, share = sum(cells.values()), sum(slvt.values())
    if not total:
        sys.exit(f"vt-classes: no cell in {sys.argv[1]}")
    print(f"{total} cells, {share} SLVT ({100.0 * share / total:.1f}%)")
    print("SLVT cells by the worst setup slack at their outputs at SS, in ps")
    print(f"{'class':34s} {'cells':>6s} {'SLVT':>6s} " + " ".join(f"{b:>6s}" for b in BINS) + " untimed")
    for group in sorted(cells, key=lambda g: (-slvt[g], g)):
        print(f"{group:34s} {cells[group]:6d} {slvt[group]:6d} "
              + " ".join(f"{bins[group][b]:6d}" for b in BINS) + f" {bins[group]['untimed']:7d}")


if __name__ == "__main__":
    main()
