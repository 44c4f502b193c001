#!/usr/bin/env python3
# Hand-off check and manifest

import argparse
import csv
import datetime
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib

ROLES = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIELDS = ["file", "bytes", "sha256", "level", "view", "corner", "mode", "summary", "stage", "digest",
          "made_utc", "commit", "dirty", "stage_checked"]


class ViewFault(Exception):
    pass


def read_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--signoff-dir", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--levels", nargs="+", required=True, help="levels whose views are handed off")
    parser.add_argument("--assembly", required=True, help="level whose GDS holds the others merged in")
    parser.add_argument("--stages-checked", choices=["yes", "no"], required=True,
                        help="whether make brought the flow's stages up to date before the hand-off")
    parser.add_argument("--block-gds", nargs=2, action="append", default=[], metavar=("LEVEL", "GDS"),
                        help="routed GDS of a hardened level, which the assembly must hold unchanged")
    parser.add_argument("--origin", nargs=3, action="append", default=[], metavar=("FILE", "STAGE", "STAMP"),
                        help="stage that wrote a view, and the stamp that holds its digest")
    return parser.parse_args()


# Expected views
def expected_views(levels, assembly, signoff_dir):
    views = {}
    for level in levels:
        views[f"{level}.lef"] = (level, "lef", "", "")
        views[f"{level}.v"] = (level, "netlist", "", "")
        for role in ROLES:
            views[f"{level}_{role}.lib"] = (level, "liberty", role, "")
            views[f"{level}_{role}.spef"] = (level, "spef", role, "")
        configuration = os.path.join(signoff_dir, f"{level}.toml")
        try:
            with open(configuration, "rb") as handle:
                modes = tomllib.load(handle).get("mode", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ViewFault(f"cannot read the modes of {level} from {configuration}: {error}")
        if not modes:
            raise ViewFault(f"{configuration} names no mode")
        for mode in modes:
            for sdc in mode.get("sdc", []):
                views[os.path.basename(sdc)] = (level, "sdc", "", mode["name"])
            # The same constraints with every port delay's reference pin resolved, one file a corner
            for role in ROLES:
                views[f"{level}_{mode['name']}_{role}.sdc"] = (level, "resolved_sdc", role, mode["name"])
    views[f"{assembly}.gds"] = (assembly, "gds", "", "")
    return views


# Checks of each kind
def check_lef(level, data):
    text = data.decode(errors="replace")
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
        raise ViewFault(f"no MACRO {level}")
    if not re.search(rf"^END {re.escape(level)}\s*$", text, re.M) or not re.search(r"^END LIBRARY", text, re.M):
        raise ViewFault("LEF ends early")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M)
    pins = len(re.findall(r"^\s*PIN ", text, re.M))
    if not size or pins == 0:
        raise ViewFault("no SIZE or no PIN")
    return f"{size.group(1)} x {size.group(2)} um, {pins} pins"


def check_liberty(level, data, role):
    text = data.decode(errors="replace")
    library = re.search(r"^library ?\(\"?(\w+)\"?\)", text, re.M)
    if not library or library.group(1) != f"{level}_{role}":
        raise ViewFault(f"library is {library.group(1) if library else 'missing'}, not {level}_{role}")
    if not re.search(rf"^\s*cell ?\(\"?{re.escape(level)}\"?\)", text, re.M):
        raise ViewFault(f"no cell {level}")
    voltage = re.search(r"^\s*nom_voltage : ([0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature : ([-0-9.]+)", text, re.M)
    if not voltage or not temperature:
        raise ViewFault("no nominal voltage or temperature")
    if not re.search(r"^\s*pin ?\(", text, re.M) or text.rstrip()[-1:] != "}":
        raise ViewFault("no pin, or the file ends early")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def check_netlist(level, data):
    if not re.search(rb"^module " + re.escape(level.encode()) + rb"\b", data, re.M):
        raise ViewFault(f"no module {level}")
    if not data.rstrip().endswith(b"endmodule"):
        raise ViewFault("netlist ends early")
    return ""


def check_spef(level, data):
    if not data.startswith(b"*SPEF") or f'*DESIGN "{level}"'.encode() not in data[:2000]:
        raise ViewFault(f"no SPEF header of {level}")
    nets = data.count(b"\n*D_NET ")
    if nets == 0 or data.count(b"\n*END") < nets:
        raise ViewFault(f"{nets} nets, or a net without its end")
    return ""


def check_sdc(level, data):
    if b"create_clock" not in data:
        raise ViewFault("no create_clock")
    return ""


def check_resolved_sdc(level, data):
    text = data.decode(errors="replace")
    if "create_clock" not in text:
        raise ViewFault("no create_clock")
    if "at_mean_arrival" in text or "source " in text:
        raise ViewFault("still calls the helper")
    references = text.count("-reference_pin")
    if references == 0:
        raise ViewFault("no port delay from a reference pin")
    return f"{references} port delays from a resolved reference pin"


def own_shapes(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            counts[layout.get_info(layer).to_s()] = count
    return counts


def check_gds(path, level, netlist, blocks):
    try:
        import klayout.db
    except ImportError as error:
        raise ViewFault(f"cannot read GDS: {error}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewFault(f"cannot read GDS: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewFault(f"top cells are {tops}, not {level}")
    top = layout.cell(level)
    try:
        with open(netlist, "rb") as handle:
            text = handle.read()
    except OSError as error:
        raise ViewFault(f"cannot read {netlist}: {error.strerror}")

    # Count each merged block where the netlist places it
    # A block that was not merged stays an empty cell of the LEF's name, which the reader accepts.
    notes = []
    for block, block_gds in blocks.items():
        placed = len(re.findall(rb"^\s*" + re.escape(block.encode()) + rb" \S+ \(", text, re.M))
        if placed == 0:
            raise ViewFault(f"{os.path.basename(netlist)} places no {block}")
        if not layout.has_cell(block):
            raise ViewFault(f"no cell {block}")
        index = layout.cell_by_name(block)
        cell = layout.cell(index)
        shapes = own_shapes(layout, cell)
        if not shapes or cell.child_cells() == 0:
            raise ViewFault(f"cell {block} is empty, so it was not merged")
        instances = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        if instances != placed:
            raise ViewFault(f"{instances} instances of {block}, against {placed} in the netlist")

        # Compare the merged block with its own routed GDS
        # The block's views come from that layout, so a top merged with an earlier build of the block would
        # hand off a GDS that its views do not describe.
        if not block_gds:
            raise ViewFault(f"no routed GDS of {block} is given to compare with")
        own = klayout.db.Layout()
        try:
            own.read(block_gds)
        except RuntimeError as error:
            raise ViewFault(f"cannot read {block_gds}: {error}")
        if not own.has_cell(block):
            raise ViewFault(f"{block_gds} holds no cell {block}")
        original = own.cell(block)
        merged = (shapes, sum(1 for _ in cell.each_inst()), cell.bbox().to_s())
        routed = (own_shapes(own, original), sum(1 for _ in original.each_inst()), original.bbox().to_s())
        if merged != routed:
            raise ViewFault(f"the merged {block} has {sum(merged[0].values())} shapes and {merged[1]} instances, "
                            f"its routed GDS {sum(routed[0].values())} and {routed[1]}, so the top was built on "
                            f"another {block}")
        notes.append(f"{instances} x {block}, as routed")
    return ", ".join(notes)


# Provenance
def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ViewFault(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest_of(stamp):
    try:
        with open(stamp) as handle:
            digest = handle.read().strip()
    except OSError as error:
        raise ViewFault(f"no stamp {stamp}: {error.strerror}")
    if not re.fullmatch(r"[0-9a-f]{64}", digest):
        raise ViewFault(f"stamp {stamp} holds no digest")
    return digest[:12]


def main():
    arguments = read_arguments()
    started = time.monotonic()
    folder = arguments.dir
    manifest = os.path.join(folder, "manifest.csv")
    if os.path.exists(manifest):
        os.remove(manifest)
    faults = []

    try:
        views = expected_views(arguments.levels, arguments.assembly, arguments.signoff_dir)
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except ViewFault as fault:
        print(f"manifest: FAIL ({fault})")
        return 1
    dirty = f"yes ({len(changes)} paths)" if changes else "no"
    print(f"manifest: commit {commit[:12]}, tree dirty: {dirty}, stages checked: {arguments.stages_checked}")

    # Every file in the folder must be a view, and every view must be there
    origins = {name: (stage, stamp) for name, stage, stamp in arguments.origin}
    present = sorted(entry for entry in os.listdir(folder)
                     if os.path.isfile(os.path.join(folder, entry)) and entry != "manifest.csv")
    for name in present:
        if name not in views:
            faults.append(name)
            print(f"manifest: {name} FAIL (not a view of the hand-off)")
    for name in sorted(set(origins) - set(views)):
        faults.append(name)
        print(f"manifest: {name} FAIL (a stage is given for it, but it is no view)")

    block_gds = dict(arguments.block_gds)
    blocks = {level: block_gds.get(level) for level in arguments.levels if level != arguments.assembly}
    rows = []
    for name, (level, view, role, mode) in sorted(views.items(), key=lambda item: (item[1][0], item[1][1], item[0])):
        path = os.path.join(folder, name)
        step = time.monotonic()
        try:
            if not os.path.isfile(path):
                raise ViewFault("missing")
            size = os.path.getsize(path)
            if size == 0:
                raise ViewFault("empty")

            # Hash the file, and keep all but the GDS in memory for its check
            checksum = hashlib.sha256()
            data = None
            with open(path, "rb") as handle:
                if view == "gds":
                    for block in iter(lambda: handle.read(1 << 24), b""):
                        checksum.update(block)
                else:
                    data = handle.read()
                    checksum.update(data)

            if view == "lef":
                summary = check_lef(level, data)
            elif view == "liberty":
                summary = check_liberty(level, data, role)
            elif view == "netlist":
                summary = check_netlist(level, data)
            elif view == "spef":
                summary = check_spef(level, data)
            elif view == "sdc":
                summary = check_sdc(level, data)
            elif view == "resolved_sdc":
                summary = check_resolved_sdc(level, data)
            else:
                summary = check_gds(path, level, os.path.join(folder, f"{level}.v"), blocks)

            # Name the stage that wrote the file; constraints come from the checkout itself
            if view == "sdc":
                stage, digest = "checkout", ""
            elif name in origins:
                stage, digest = origins[name][0], digest_of(origins[name][1])
            else:
                raise ViewFault("no stage is given for it")
        except ViewFault as fault:
            faults.append(name)
            print(f"manifest: {name} FAIL ({fault})")
            continue

        made = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        rows.append({"file": name, "bytes": size, "sha256": checksum.hexdigest(), "level": level, "view": view,
                     "corner": ROLES.get(role, ""), "mode": mode, "summary": summary, "stage": stage,
                     "digest": digest, "made_utc": made.strftime("%Y-%m-%dT%H:%M:%SZ"), "commit": commit,
                     "dirty": dirty, "stage_checked": arguments.stages_checked})
        details = [f"{size / 1e6:.1f} MB", f"{stage} {digest}".strip()] + ([summary] if summary else [])
        print(f"manifest: {name} ok ({', '.join(details)}, {time.monotonic() - step:.1f} s)")

    # Write the manifest only for a whole hand-off
    if faults:
        print(f"manifest: FAIL (at fault: {', '.join(faults)}), no manifest written")
        return 1
    with open(manifest, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    total = sum(row["bytes"] for row in rows)
    print(f"manifest: {len(rows)} views, {total / 1e6:.1f} MB, written to {manifest} in "
          f"{time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
