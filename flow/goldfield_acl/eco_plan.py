#!/usr/bin/env python3
"""Plan the clock side of the routed top's ECO from eco_clock.tcl's and eco_ports.tcl's files.

Each chain of delay cells above a group of port registers alone can have cells swapped to another flavor or taken out.
The planner moves the chains, on a linear model of their measured steps, so that
  - every port register stands within --skew-aim ps of the mean of every register at every corner, and
  - every core-clock input can still be placed in its window by eco_ports' choices of flavors: for each input,
    the best choice's worst slack over every mode and corner, after the clock moves, is at least the margins.
The input delays count from the mean arrival, so a move of the mean moves the reference register with it.
Among plans that meet both, it keeps the greatest input margin, then the fewest changes.

Writes the swaps (instance master) and the cells to take out, and a summary; exits 1 on a missing or unparsed
file, or a table that does not match the others.
"""
import argparse
import sys

import numpy as np

FLAVORS = ("SL", "L", "R")


def fail(message):
    sys.exit(f"eco plan: {message}")


def read_registers(path):
    corners = None
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("#"):
                if "arrivals_ps(" in line:
                    corners = line.split("arrivals_ps(")[1].split(")")[0].split(",")
                continue
            if not line:
                continue
            try:
                name, port, rest = line.split(" ", 2)
                arrivals, cells = rest[1:-1].split("} {")
                registers.append((name, port == "1", [float(v) for v in arrivals.split()], cells.split()))
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line}")
    if not corners or not registers:
        fail(f"no corners or registers in {path}")
    return corners, registers


def read_chains(path, count):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed line {number} of {path}: {line}")
            steps = {}
            for key, text in zip(FLAVORS + ("out",), fields[2:]):
                values = [float(v) for v in text.split(",")]
                if len(values) != count:
                    fail(f"line {number} of {path} has {len(values)} corners, not {count}")
                steps[key] = np.array(values)
            cells[fields[0]] = (fields[1], steps)
    return cells


def read_table(path):
    rows = {}
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                if line.startswith("= "):
                    port, registers = line[2:].split(" ", 1)
                    ends[port] = registers.strip("{}").split()
                    continue
                port, rest = line.split(" ", 1)
                cells, rest = rest[1:].split("} {", 1)
                masters, rest = rest.split("} ", 1)
                setup, hold = (float(value) for value in rest.split())
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line}")
            rows.setdefault(port, []).append((cells, masters, setup, hold))
    if not rows:
        fail(f"no row in {path}")
    return rows, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--skew-aim", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--max-out", type=int, default=3, help="cells taken out of one chain at most")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--remove", required=True)
    parser.add_argument("--port-swaps", required=True, help="swaps of the input paths' cells to write")
    parser.add_argument("tables", nargs="+", help="ports_MODE_CORNER.txt of every mode and corner")
    args = parser.parse_args()

    corners, registers = read_registers(args.registers)
    count = len(corners)
    cells = read_chains(args.chains, count)
    names = [r[0] for r in registers]
    index = {name: i for i, name in enumerate(names)}
    arrivals = np.array([r[2] for r in registers])
    is_port = np.array([r[1] for r in registers])
    total = len(registers)

    # Chains: cells with the same registers below them
    below = {}
    for i, (_, _, _, chain_cells) in enumerate(registers):
        for cell in chain_cells:
            below.setdefault(cell, []).append(i)
    chains = {}
    for cell, members in below.items():
        if cell not in cells:
            fail(f"no steps of chain cell {cell}")
        chains.setdefault(tuple(members), []).append(cell)
    # Only a chain whose registers are all port registers is moved. The plan sees the timing of the ports alone,
    # and a chain that also clocks other registers would move those registers against the rest of their clock
    # without a check of their paths: moves of two branches of the west station that also clock scan pipeline
    # flops put its registers 135 ps apart and broke setup inside it (run top-route-30). Port registers under
    # such a chain keep their clock as built, and only their inputs' flavors are chosen.
    knobs = [(members, sorted(group)) for members, group in chains.items() if is_port[list(members)].all()]
    shared = [(members, group) for members, group in chains.items()
              if is_port[list(members)].any() and not is_port[list(members)].all()]
    for members, group in sorted(shared, key=lambda item: sorted(item[1])[0]):
        print(f"eco plan: chain of {len(group)} cells over {len(members)} registers "
              f"({int(is_port[list(members)].sum())} on ports), first {sorted(group)[0]}: kept, as it clocks other registers")

    # A chain's setting is the count of its cells that end at each flavor and out. Cells that already hold a
    # flavor keep it first; each other cell moves by its own measured step.
    STATES = FLAVORS + ("out",)

    def flavor(cell):
        return cells[cell][0].rsplit("_", 1)[1]

    def assign(group, setting):
        left = dict(zip(STATES, setting))
        states = {}
        for cell in group:
            if left[flavor(cell)] > 0:
                states[cell] = flavor(cell)
                left[flavor(cell)] -= 1
        # Cells taken out come from the end nearest the chain's input
        for cell in reversed(group):
            if cell in states:
                continue
            for key in ("out",) + FLAVORS:
                if left[key] > 0:
                    states[cell] = key
                    left[key] -= 1
                    break
        return states

    def current(group):
        return tuple(sum(flavor(cell) == key for cell in group) if key != "out" else 0 for key in STATES)

    def chain_shift(group, setting):
        states = assign(group, setting)
        return sum((cells[cell][1][state] for cell, state in states.items() if state != flavor(cell)),
                   np.zeros(count)), sum(3 if state == "out" else 1 for cell, state in states.items()
                                         if state != flavor(cell))

    def settings_of(group, max_out):
        n = len(group)
        for out in range(0, min(max_out, n) + 1):
            for a in range(0, n - out + 1):
                for b in range(0, n - out - a + 1):
                    yield (a, b, n - out - a - b, out)

    # Input tables: per input, every choice's setup and hold at every mode and corner
    tables = []
    ends = {}
    for path in args.tables:
        rows, table_ends = read_table(path)
        corner = path.rsplit("_", 1)[1].split(".")[0]
        if corner not in corners:
            fail(f"table {path} is at {corner}, not one of {corners}")
        tables.append((corners.index(corner), rows))
        ends.update(table_ends)
    ports = sorted(tables[0][1])
    other_clock = [p for p in ports if not any(r in index for r in ends.get(p, []))]
    if other_clock:
        print(f"eco plan: {len(other_clock)} inputs end on another clock's registers, which no move here reaches: "
              + " ".join(other_clock))
    for path, (_, rows) in zip(args.tables, tables):
        if sorted(rows) != ports or any(len(rows[p]) != len(tables[0][1][p]) for p in ports):
            fail(f"{path} holds other inputs or choices than {args.tables[0]}")
    ports = [p for p in ports if p not in other_clock]
    width = max(len(tables[0][1][p]) for p in ports)
    setup = np.full((len(ports), width, len(tables)), -1e9)
    hold = np.full((len(ports), width, len(tables)), -1e9)
    table_corner = np.array([corner for corner, _ in tables])
    for t, (_, rows) in enumerate(tables):
        for p, port in enumerate(ports):
            for k, row in enumerate(rows[port]):
                setup[p, k, t] = row[2]
                hold[p, k, t] = row[3]
    # Each input's registers, as indices
    port_regs = []
    for port in ports:
        regs = [index[r] for r in ends.get(port, []) if r in index]
        if not regs:
            fail(f"no register of input {port} among the clock's registers")
        port_regs.append(regs)

    weights = np.zeros((len(ports), total))
    for p, regs in enumerate(port_regs):
        weights[p, regs] = 1.0 / len(regs)

    def evaluate(shift):
        """shift: (registers, corners) move of each register's arrival"""
        moved = arrivals + shift
        mean = moved.mean(axis=0)
        mean_move = mean - arrivals.mean(axis=0)
        offsets = moved[is_port] - mean
        skew = np.abs(offsets)
        capture = weights @ shift  # (ports, corners)
        cap = capture[:, table_corner][:, None, :]
        ref = mean_move[table_corner][None, None, :]
        margins = np.minimum(setup + 0.95 * cap - 1.05 * ref - args.setup_margin,
                             hold - 1.05 * cap + 0.95 * ref - args.hold_margin).min(axis=2)
        evaluate.choice = margins.argmax(axis=1)
        return skew, margins.max(axis=1)

    def shift_of(settings):
        shift = np.zeros_like(arrivals)
        changes = 0
        for (members, group), setting in zip(knobs, settings):
            move, changed = chain_shift(group, setting)
            shift[list(members)] += move
            changes += changed
        return shift, changes

    # Every register over the aim and every input short of its margin counts, so that a move that mends one of
    # several is seen; then the worst input margin up to 3 ps, then the changes
    def cost(settings):
        shift, changes = shift_of(settings)
        skew, margin = evaluate(shift)
        worst = margin.min()
        over = np.clip(skew - args.skew_aim, 0.0, None).sum() + np.clip(-margin, 0.0, None).sum()
        return (1000.0 * over - min(worst, 3.0) + 0.05 * changes, skew.max(), worst, changes)

    settings = [current(group) for _, group in knobs]
    best = cost(settings)
    print(f"eco plan: {len(knobs)} chains over port registers, {len(ports)} inputs from {len(tables)} tables")
    print(f"eco plan: as routed, port registers within {best[1]:.1f} ps of the mean, worst input margin {best[2]:.1f} ps")
    for _ in range(12):
        improved = False
        for k, (members, group) in enumerate(knobs):
            for trial in settings_of(group, args.max_out):
                candidate = settings[:k] + [trial] + settings[k + 1:]
                result = cost(candidate)
                if result[0] < best[0] - 1e-9:
                    best, settings, improved = result, candidate, True
        if not improved:
            break
    print(f"eco plan: planned, port registers within {best[1]:.1f} ps of the mean, worst input margin {best[2]:.1f} ps, "
          f"{best[3]} changes counted")

    # The swaps and the cells taken out
    swaps = []
    removals = []
    for (members, group), setting in zip(knobs, settings):
        states = assign(group, setting)
        moved = {cell: state for cell, state in states.items() if state != flavor(cell)}
        if not moved:
            continue
        for cell, state in moved.items():
            if state == "out":
                removals.append(cell)
            else:
                swaps.append((cell, cells[cell][0].rsplit("_", 1)[0] + "_" + state))
        tally = {}
        for cell, state in moved.items():
            key = "out" if state == "out" else f"{flavor(cell)} to {state}"
            tally[key] = tally.get(key, 0) + 1
        print(f"eco plan: chain of {len(group)} cells over {len(members)} registers "
              f"({int(is_port[list(members)].sum())} on ports), first {group[0]}: "
              + ", ".join(f"{n} {key}" for key, n in sorted(tally.items())))
    with open(args.swaps, "w") as handle:
        handle.write("# Flavor swaps of the port registers' clock chains, written by eco_plan.py\n")
        for cell, master in swaps:
            handle.write(f"{cell} {master}\n")
    with open(args.remove, "w") as handle:
        handle.write("# Delay cells taken out of the port registers' clock chains, written by eco_plan.py\n")
        for cell in removals:
            handle.write(f"{cell}\n")
    skew, margin = evaluate(shift_of(settings)[0])
    with open(args.port_swaps, "w") as handle:
        handle.write("# Flavor swaps of the input paths' cells, for the clock as planned, written by eco_plan.py\n")
        changed = 0
        for p, port in enumerate(ports):
            cells_text, masters_text, _, _ = tables[0][1][port][evaluate.choice[p]]
            for cell, master in zip(cells_text.split(), masters_text.split()):
                handle.write(f"{cell} {master}\n")
    for p in np.argsort(margin)[:5]:
        print(f"eco plan: input {ports[p]}, margin {margin[p]:.1f} ps after the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
