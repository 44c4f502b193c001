#!/usr/bin/env python3
"""Faulty SRAM views for the view check"""

# Each copy is made at test time from the kit's Liberty or the view built from it, so that no part of the kit's
# file is kept in the repository.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import sram_view  # noqa: E402

FAULTS = ("none", "timing_value", "arc_missing", "power_group", "leakage", "truncated")


def first_group(library, name):
    for node, _ in sram_view.walk(library):
        if isinstance(node, sram_view.Group) and node.name == name:
            return node
    raise sram_view.InputError(f"no {name} group to spoil")


# Raise the first number of the first delay table by 1 ps
def change_timing_value(text, path):
    table = first_group(sram_view.parse(text, path), "cell_rise")
    values = [child for child in table.children if isinstance(child, sram_view.Attribute) and child.name == "values"]
    token = values[0].values[0]
    numbers = token.text.strip('"').split(",")
    first = numbers[0].strip()
    decimals = len(first.split(".")[1]) if "." in first else 0
    numbers[0] = numbers[0].replace(first, f"{float(first) + 0.001:.{max(decimals, 3)}f}", 1)
    return text[:token.start] + '"' + ",".join(numbers) + '"' + text[token.end:], f"{first} in {sram_view.label(table)}"


# Take out the first timing arc
def remove_arc(text, path):
    arc = first_group(sram_view.parse(text, path), "timing")
    return text[:arc.start] + text[arc.end:], "the first timing group"


# Take the power out as the generator does, but one edit short
def partial_view(kit_text, kit_path, skipped):
    library = sram_view.parse(kit_text, kit_path)
    edits = sram_view.power_edits(kit_text, library)
    kept = [edit for edit in edits if edit[3].startswith(skipped)][:1]
    if not kept:
        raise sram_view.InputError(f"{kit_path}: no {skipped} edit to leave out")
    return sram_view.apply_edits(kit_text, [edit for edit in edits if edit is not kept[0]]), f"kept {kept[0][3]}"


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of the SRAM view")
    parser.add_argument("--kit", required=True, help="the kit's Liberty of the SRAM")
    parser.add_argument("--view", required=True, help="view built from it")
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        view = sram_view.read_text(arguments.view)
        kit = sram_view.read_text(arguments.kit)
        if arguments.fault == "none":
            spoiled, what = view, "the view as built"
        elif arguments.fault == "timing_value":
            spoiled, what = change_timing_value(view, arguments.view)
        elif arguments.fault == "arc_missing":
            spoiled, what = remove_arc(view, arguments.view)
        elif arguments.fault == "power_group":
            spoiled, what = partial_view(kit, arguments.kit, "internal_power")
        elif arguments.fault == "leakage":
            spoiled, what = partial_view(kit, arguments.kit, sram_view.LEAKAGE_ATTRIBUTE)
        else:
            spoiled, what = view[:view.rstrip().rfind("}")], "the view without its last brace"
    except sram_view.InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(spoiled)
    print(f"bad-view: {arguments.fault}: {what}, written to {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
