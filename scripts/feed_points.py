#!/usr/bin/env python3
# ============================================================================
# feed_points.py  Pad feed points on the top's M9 straps
# ============================================================================
# usage: feed_points.py [--def DEF] [--pitch UM] [--pad UM] [--points N]
#        [--layer M9] [--nets VDD VSS] [--out FILE]

import argparse
import math
import re
import sys

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?"
    r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")


# ----------------------------------------------------------------------------
# Straps from the DEF
# ----------------------------------------------------------------------------
def read_straps(path, layer, nets):
    units = 1000.0
    die = None
    straps = {net: [] for net in nets}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_special:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = [value / units for value in numbers[:4]]
                elif text.startswith("SPECIALNETS"):
                    in_special = True
                continue
            if text.startswith("END SPECIALNETS"):
                break
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if net not in straps:
                continue
            match = SEGMENT.search(text)
            if not match or match.group(1) != layer:
                continue
            width = int(match.group(2)) / units
            x0, y0, x1, y1 = match.group(3, 4, 5, 6)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            if x0 == x1:
                straps[net].append(("vertical", x0, min(y0, y1), max(y0, y1), width))
            elif y0 == y1:
                straps[net].append(("horizontal", y0, min(x0, x1), max(x0, x1), width))
    if die is None:
        sys.exit(f"feed_points: no DIEAREA in {path}")
    return die, straps


# ----------------------------------------------------------------------------
# Pad grid
# ----------------------------------------------------------------------------
# Rows (for vertical straps) are spread evenly at no more than the pitch, and
# the second rail's rows sit half a pitch off the first's so that the pads of
# the two rails never stack. Columns follow the straps of each rail.
def rows(start, end, pitch, offset):
    count = math.ceil((end - start) / pitch)
    step = (end - start) / count
    return [start + (index + offset) * step for index in range(count)], step


def feed_points(die, straps, pitch, pad, points):
    result = {}
    spacing = {}
    for rank, (net, shapes) in enumerate(straps.items()):
        if not shapes:
            sys.exit(f"feed_points: net {net} has no straps on the layer")
        direction = shapes[0][0]
        if any(shape[0] != direction for shape in shapes):
            sys.exit(f"feed_points: net {net} has straps in both directions")
        if direction == "vertical":
            low, high = die[1], die[3]
        else:
            low, high = die[0], die[2]
        offset = 0.25 if rank % 2 == 0 else 0.75
        centres, step = rows(low, high, pitch, offset)
        positions = sorted(shape[1] for shape in shapes)
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        spacing[net] = (max(gaps) if gaps else 0.0, step, len(shapes))
        along = [pad * ((index + 0.5) / points - 0.5) for index in range(points)]

        # Columns: as few straps as keep the pads at most the pitch apart, so
        # that a denser grid does not feed more pads than the die will have.
        ordered = sorted(shapes, key=lambda shape: shape[1])
        kept = [0]
        while kept[-1] < len(ordered) - 1:
            here = ordered[kept[-1]][1]
            reach = [index for index in range(kept[-1] + 1, len(ordered)) if ordered[index][1] - here <= pitch]
            if not reach:
                sys.exit(f"feed_points: net {net} has a strap gap over the {pitch:g} um pitch")
            kept.append(reach[-1])
        entries = []
        for _, across, start, end, _ in [ordered[index] for index in kept]:
            for centre in centres:
                for delta in along:
                    place = min(max(centre + delta, start), end)
                    if direction == "vertical":
                        entries.append((across, place))
                    else:
                        entries.append((place, across))
        result[net] = entries
    return result, spacing


# ----------------------------------------------------------------------------
# TOML block
# ----------------------------------------------------------------------------
def write_block(out, layer, result, spacing, pad, points, source):
    out.write(f"# Generated by scripts/feed_points.py from {source}: pads of {pad:g} um\n")
    out.write(f"# over {layer} straps of each rail, {points} points along the strap under each.\n")
    for net, (gap, step, count) in spacing.items():
        out.write(f"# {net}: {count} straps at most {gap:.2f} um apart, pad rows {step:.2f} um apart\n")
    out.write("[power]\n")
    for net, entries in result.items():
        out.write(f"sources.{net} = [\n")
        for x, y in entries:
            out.write(f'    ["{layer}", {x:.3f}, {y:.3f}],\n')
        out.write("]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tve_top/6_final.def")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=35.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer, args.nets)
    result, spacing = feed_points(die, straps, args.pitch, args.pad, args.points)

    # A strap gap above the pitch leaves pads farther apart than allowed.
    status = 0
    for net, (gap, step, count) in spacing.items():
        print(f"{net}: {count} straps on {args.layer}, widest gap {gap:.2f} um, "
              f"rows {step:.2f} um apart, {len(result[net])} points", file=sys.stderr)
        if gap > args.pitch:
            print(f"feed_points: {net} straps are {gap:.2f} um apart, over the "
                  f"{args.pitch:g} um pad pitch", file=sys.stderr)
            status = 1

    if args.out:
        with open(args.out, "w") as out:
            write_block(out, args.layer, result, spacing, args.pad, args.points, args.def_file)
    else:
        write_block(sys.stdout, args.layer, result, spacing, args.pad, args.points, args.def_file)
    return status


if __name__ == "__main__":
    sys.exit(main())
