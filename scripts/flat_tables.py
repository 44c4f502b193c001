#!/usr/bin/env python3
"""Flat timing tables of the sequencer ports and the slice port budgets"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("in_setup", "in_hold", "out_setup", "out_hold")
CHECK_NAMES = {
    "in_setup": "input setup",
    "in_hold": "input hold",
    "out_setup": "output setup",
    "out_hold": "output hold",
}
MISSES_SHOWN = 8


def fail(message):
    print(f"flat-tables: FAIL ({message})")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def figure(text, name, path):
    match = re.search(rf"^figure {re.escape(name)} (\S+)", text, re.M)
    if not match:
        fail(f"no figure {name} in {path}")
    return match.group(1)


def reference(text, path):
    match = re.search(r"^flat: port delays on \S+ count from (\S+), nearest the mean arrival "
                      r"of the top's registers \(([-\d.]+) ps\)", text, re.M)
    if not match:
        fail(f"no reference register in {path}")
    return match.group(1), float(match.group(2))


def number(value):
    try:
        return f"{float(value):8.1f}"
    except ValueError:
        return f"{value:>8}"


def port_table(folder):
    lines = [
        "Sequencer ports, worst slack in ps: flat against the top timed with the slices' views",
        "",
        f"{'mode':6} {'corner':6} {'check':13} {'flat':>8} {'top':>8} {'gap':>8}",
    ]
    references = []
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode}_{corner}"
            flat_path = folder / label / "report.txt"
            top_path = folder / f"top_{label}" / "report.txt"
            flat_text = read(flat_path)
            top_text = read(top_path)
            for name, path, text in (("flat", flat_path, flat_text), ("top", top_path, top_text)):
                pin, mean = reference(text, path)
                references.append(f"{mode:6} {corner:6} {name:5} {mean:7.1f}  {pin}")
            for check in CHECKS:
                side, kind = check.split("_")
                name = f"{label}_port_{side}_{kind}_ps"
                flat = figure(flat_text, name, flat_path)
                top = figure(top_text, name, top_path)
                try:
                    gap = f"{float(flat) - float(top):8.1f}"
                except ValueError:
                    gap = f"{'none':>8}"
                lines.append(f"{mode:6} {corner:6} {CHECK_NAMES[check]:13} {number(flat)} {number(top)} {gap}")
    lines += [
        "",
        "Register that the port delays count from, and the mean arrival of the top's registers in ps",
        "",
        f"{'mode':6} {'corner':6} {'run':5} {'mean':>7}  register",
    ] + references
    return lines


def miss_order(key):
    slice_name, mode, corner, check = key
    return int(slice_name.rsplit("_", 1)[1]), MODES.index(mode), CORNERS.index(corner), CHECKS.index(check)


def budget_table(folder):
    worst = {}
    misses = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}" / "budgets.txt"
            for line in read(path).splitlines():
                if not line or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 8 or fields[0] not in ("worst", "miss") or fields[4] not in CHECKS:
                    fail(f"unparsed line in {path}: {line}")
                kind, line_mode, line_corner, slice_name, check, margin, port, flat = fields
                key = (slice_name, line_mode, line_corner)
                if kind == "worst":
                    worst.setdefault(key, {})[check] = (float(margin), port)
                else:
                    misses.setdefault(key + (check,), []).append((float(margin), port, float(flat)))
    slices = sorted({key[0] for key in worst}, key=lambda name: int(name.rsplit("_", 1)[1]))
    if len(slices) != 8:
        fail(f"{len(slices)} slices in the budget files, not 8")

    lines = [
        "Slice ports against the slice port budgets: the worst margin in ps (flat slack less the slack of the",
        "slice alone against its port budgets) and its port",
        "",
        f"{'slice':10} {'mode':6} {'corner':6} " + " ".join(f"{CHECK_NAMES[check]:>28}" for check in CHECKS),
    ]
    for slice_name in slices:
        for mode in MODES:
            for corner in CORNERS:
                row = worst.get((slice_name, mode, corner))
                if row is None or set(row) != set(CHECKS):
                    fail(f"no full row for {slice_name} in {mode} at {corner}")
                cells = [f"{row[check][0]:7.1f} {row[check][1][:20]:>20}" for check in CHECKS]
                lines.append(f"{slice_name:10} {mode:6} {corner:6} " + " ".join(cells))

    lines += ["", "Misses: port, margin and flat slack in ps"]
    if not misses:
        lines.append("none")
    for key in sorted(misses, key=miss_order):
        slice_name, mode, corner, check = key
        ports = sorted(misses[key])
        shown = ", ".join(f"{port} {margin:.1f} ({flat:.1f})" for margin, port, flat in ports[:MISSES_SHOWN])
        more = f" and {len(ports) - MISSES_SHOWN} more" if len(ports) > MISSES_SHOWN else ""
        count = f"{len(ports)} port{'s' if len(ports) > 1 else ''}"
        lines.append(f"{slice_name} {mode} {corner} {CHECK_NAMES[check]}: {count}, {shown}{more}")
    return lines + [""] + group_table(folder)


def group_table(folder):
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}" / "budget_ports.txt"
            for line in read(path).splitlines():
                if not line or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 8 or fields[0] != mode or fields[1] != corner or fields[3] not in CHECKS:
                    fail(f"unparsed line in {path}: {line}")
                slice_name, check, margin, port = fields[2], fields[3], float(fields[4]), fields[5]
                key = (mode, corner, check, port.split("[")[0])
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, slice_name, port)
    if not worst:
        fail("no port in the budget port files")

    # List each port group's worst margin over the eight placements
    lines = [
        "Worst margin in ps of each port group over the eight placements, the budget derivation's input",
        "",
        f"{'mode':6} {'corner':6} {'check':13} {'group':16} {'margin':>8}  slice and port",
    ]
    for key in sorted(worst, key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]),
                                              CHECKS.index(key[2]), key[3])):
        mode, corner, check, group = key
        margin, slice_name, port = worst[key]
        lines.append(f"{mode:6} {corner:6} {CHECK_NAMES[check]:13} {group:16} {margin:8.1f}  {slice_name} {port}")
    return lines


def main():
    if len(sys.argv) != 2:
        fail("usage: flat_tables.py FLAT_DIR")
    folder = Path(sys.argv[1])
    for name, lines in (("sequencer_ports.txt", port_table(folder)), ("slice_budgets.txt", budget_table(folder))):
        path = folder / name
        path.write_text("\n".join(lines) + "\n")
        print(f"flat-tables: {path}")
        for line in lines:
            print(f"flat-tables: {line}")


if __name__ == "__main__":
    main()
