#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Layout copy with one cell moved or one shape added
# ============================================================================
"""usage: make_bad.py GOOD.gds OUT.gds CELL (--move | --add LAYER/DATATYPE)
       [--site-lef FILE]

--move shifts one standard cell instance of CELL right by one placement site.
The instance is the logic cell placed nearest the middle of CELL, so fillers,
taps and decaps are passed over. The site width comes from the SITE entry of
the kit's standard cell LEF.

--add draws a 1 um square on LAYER/DATATYPE (M3 is 30/0) at the middle of
CELL and leaves every other layer as it was."""

import argparse
import os
import re
import sys

import klayout.db as db

PASSIVE = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def site_width(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY", text, re.S | re.M)
    if not match:
        sys.exit(f"make_bad: no SITE size in {path}")
    return float(match.group(1))


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("good")
    parser.add_argument("out")
    parser.add_argument("cell")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", action="store_true")
    change.add_argument("--add", metavar="LAYER/DATATYPE")
    parser.add_argument("--site-lef", default=os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.good)
    cell = layout.cell(options.cell)
    if cell is None:
        sys.exit(f"make_bad: {options.good} has no cell {options.cell}")
    middle = cell.bbox().center()

    if options.move:
        candidates = []
        for instance in cell.each_inst():
            name = instance.cell.name
            if "_ASAP7_" not in name or PASSIVE.match(name) or instance.is_regular_array():
                continue
            distance = instance.bbox().center().distance(middle)
            candidates.append((distance, instance.bbox().left, instance.bbox().bottom, instance))
        if not candidates:
            sys.exit(f"make_bad: no standard cell instance in {options.cell}")
        instance = min(candidates, key=lambda entry: entry[:3])[3]
        step = round(site_width(options.site_lef) / layout.dbu)
        before = instance.trans
        instance.transform(db.Trans(step, 0))
        label = instance.property(1) if instance.has_prop_id() else "(no name)"
        print(f"make_bad: moved {label} ({instance.cell.name}) from {before} to {instance.trans}, "
              f"{step} dbu = one site")
    else:
        match = re.fullmatch(r"(\d+)/(\d+)", options.add)
        if not match:
            sys.exit(f"make_bad: bad layer {options.add}")
        layer = layout.layer(int(match.group(1)), int(match.group(2)))
        half = round(0.5 / layout.dbu)
        box = db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half)
        cell.shapes(layer).insert(box)
        print(f"make_bad: added {box.to_dtype(layout.dbu)} um on {options.add} in {options.cell}")

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    layout.write(options.out)


if __name__ == "__main__":
    main()
