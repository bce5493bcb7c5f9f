#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Spare cells of a level and their A1 use
# ============================================================================
# usage: spare_map.py --level NAME --a0-def A0.def --a1-def A1.def
#        --eco-log LOG --change NAME --lef LEF... --commit ID --out CSV [--check]

import argparse
import csv
import io
import re
import sys

SPARE = "u_spare"
COLUMNS = ["group", "group_x_um", "group_y_um", "instance", "cell_type", "cell_x_um", "cell_y_um",
           "a1_change", "a1_gate"]
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SECTION = re.compile(r"^\s*(COMPONENTS|NETS)\s+\d+\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
OPTION = re.compile(r"(^|\s)\+\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ECO_SPARE = re.compile(r"^spare\s+(\S+)\s+(\S+)\s+(\S+)\s")
ECO_TOTAL = re.compile(r"^patch\s+(\d+) spare cells used")


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_sizes(paths):
    """Width and height in um of every macro in the LEFs"""
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
        except OSError as error:
            raise MapError(f"cannot read {path}: {error}")
    if not sizes:
        raise MapError("no cell size in the LEFs given")
    return sizes


def statements(handle):
    """Section name and text of each DEF statement in COMPONENTS and NETS"""
    section = None
    text = []
    wiring = False
    for line in handle:
        if section is None:
            match = SECTION.match(line)
            if match:
                section = match.group(1)
            elif UNITS.match(line):
                yield "UNITS", UNITS.match(line).group(1)
            continue
        stripped = line.strip()
        if stripped == f"END {section}":
            section = None
            continue
        if not text and not stripped.startswith("-"):
            continue

        # A net's wiring can be long, so only its connections are kept.
        if not wiring:
            keyword = OPTION.search(stripped) if section == "NETS" else None
            text.append(stripped[:keyword.start()] if keyword else stripped)
            wiring = keyword is not None
        if stripped.endswith(";"):
            yield section, " ".join(text)
            text = []
            wiring = False


def read_def(path, sizes):
    """Spare cells with master, centre and box, and their pins' nets"""
    cells = {}
    pins = {}
    unit = None
    components = 0
    try:
        with open(path) as handle:
            for section, text in statements(handle):
                if section == "UNITS":
                    unit = float(text)
                    continue
                if section == "COMPONENTS":
                    components += 1
                    match = COMPONENT.match(text)
                    if not match:
                        if SPARE in text.split()[1]:
                            raise MapError(f"{path}: spare cell without a place: {text[:120]}")
                        continue
                    name = plain(match.group(1))
                    if SPARE not in name:
                        continue
                    master = match.group(2)
                    if master not in sizes:
                        raise MapError(f"{path}: no LEF size for {master} of {name}")
                    if unit is None:
                        raise MapError(f"{path}: no UNITS line ahead of COMPONENTS")
                    width, height = sizes[master]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / unit
                    y = int(match.group(4)) / unit
                    cells[name] = {"master": master, "box": (x, y, x + width, y + height)}
                else:
                    words = text.split()
                    net = plain(words[1])
                    for instance, pin in CONNECTION.findall(text):
                        instance = plain(instance)
                        if instance in cells:
                            pins.setdefault(instance, {})[pin] = net
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if not components:
        raise MapError(f"{path}: no COMPONENTS section read")
    return cells, pins


def read_eco_log(path):
    """Spare instance and gate of every line the ECO printed, and its total"""
    uses = {}
    total = None
    try:
        with open(path) as handle:
            for line in handle:
                match = ECO_SPARE.match(line)
                if match:
                    gate, instance = match.group(1), plain(match.group(3))
                    if instance in uses:
                        raise MapError(f"{path}: {instance} stands for both {uses[instance]} and {gate}")
                    uses[instance] = gate
                    continue
                match = ECO_TOTAL.match(line)
                if match:
                    total = int(match.group(1))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if total is None:
        raise MapError(f"{path}: no 'patch ... spare cells used' line, so the ECO did not finish")
    if len(uses) != total:
        raise MapError(f"{path}: {len(uses)} spare lines against {total} spare cells used")
    if not uses:
        raise MapError(f"{path}: the ECO names no spare cell")
    return uses


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def build_rows(args):
    sizes = read_sizes(args.lef)
    a0_cells, a0_pins = read_def(args.a0_def, sizes)
    a1_cells, a1_pins = read_def(args.a1_def, sizes)
    uses = read_eco_log(args.eco_log)

    spares = {name: cell for name, cell in a0_cells.items() if not cell["master"].startswith("TIE")}
    groups = {}
    for name, cell in a0_cells.items():
        groups.setdefault(name.rsplit(".", 1)[0] if "." in name else "", []).append(cell["box"])
    if not spares:
        raise MapError(f"{args.a0_def}: no spare group (no instance named {SPARE}*.CELL)")
    loose = sorted(name for name in a0_cells if "." not in name)
    if loose:
        raise MapError(f"{args.a0_def}: {len(loose)} spare cells in no group, first {loose[0]}")

    # Same cells in the same places in both steppings
    faults = []
    for name in sorted(set(a0_cells) | set(a1_cells), key=natural):
        before, after = a0_cells.get(name), a1_cells.get(name)
        if before is None or after is None:
            faults.append(f"{name} is in only one stepping's DEF")
        elif before != after:
            faults.append(f"{name} moved or changed master between A0 and A1")

    # The log and the A1 wiring name the same spares.
    for instance, gate in uses.items():
        if instance not in spares:
            faults.append(f"the ECO log maps {gate} to {instance}, which is no spare cell of {args.a0_def}")
    for name in spares:
        rewired = a0_pins.get(name, {}) != a1_pins.get(name, {})
        if rewired and name not in uses:
            faults.append(f"{name} is wired differently in A1 but the ECO log does not name it")
        elif name in uses and not rewired:
            faults.append(f"{name} stands for {uses[name]} in the ECO log but is wired as in A0")
    if faults:
        raise MapError("; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))

    rows = []
    for name in sorted(spares, key=natural):
        group = name.rsplit(".", 1)[0]
        boxes = groups[group]
        group_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        group_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        box = spares[name]["box"]
        gate = uses.get(name, "")
        rows.append([group, f"{group_x:.3f}", f"{group_y:.3f}", name, spares[name]["master"],
                     f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}",
                     args.change if gate else "", gate])
    return rows


def render(args, rows):
    text = io.StringIO()
    text.write(f"# Generated by scripts/spare_map.py (make spare-map) from the A0 and A1 layouts of {args.level} "
               f"at commit {args.commit}; centres in um, tie cells left out\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Write or check the spare-cell map of one level.")
    parser.add_argument("--level", required=True, help="level name, for the file's first line")
    parser.add_argument("--a0-def", required=True, help="A0 final DEF")
    parser.add_argument("--a1-def", required=True, help="A1 final DEF")
    parser.add_argument("--eco-log", required=True, help="log of the A1 patch step")
    parser.add_argument("--change", required=True, help="name of the level's A1 change")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--commit", required=True, help="commit the layouts were built from")
    parser.add_argument("--out", required=True, help="CSV to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()

    try:
        rows = build_rows(args)
    except MapError as error:
        print(f"SPARE MAP FAIL {error}")
        return 1
    text = render(args, rows)
    used = sum(1 for row in rows if row[-1])
    groups = len({row[0] for row in rows})

    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"SPARE MAP {args.level}: {len(rows)} spare cells in {groups} groups, {used} used by A1, "
              f"written to {args.out}")
        return 0

    # The first line names the commit, which differs once the map is
    # committed, so the comparison starts at the column names.
    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"SPARE MAP FAIL cannot read {args.out}: {error}")
        return 1
    new_lines = text.splitlines()[1:]
    old_lines = committed.splitlines()[1:]
    if new_lines != old_lines:
        for number, (new, old) in enumerate(zip(new_lines + [""] * len(old_lines), old_lines + [""] * len(new_lines)), 2):
            if new != old:
                print(f"SPARE MAP FAIL {args.out} line {number} differs from the layout")
                print(f"  committed:   {old}")
                print(f"  regenerated: {new}")
                break
        return 1
    print(f"SPARE MAP PASS {args.out} matches the layout ({len(rows)} spare cells, {used} used by A1)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
