#!/usr/bin/env python3
# ============================================================================
# layout_xor.py  Flat XOR of two layouts below V1
# ============================================================================
# usage: layout_xor.py A.gds B.gds TOPCELL OUT_DIR [--lyt FILE] [--lyp FILE]
#        [--threads N] [--tile UM] [--markers N] [--flat]
# Exit status 0 when no compared layer differs, 1 on a difference, 2 when the
# check cannot run.

import argparse
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

PAIR = re.compile(r"(\d+)\s*/\s*(\d+)")
ERROR = 2


def fail(message):
    print(f"layout_xor: {message}")
    print("XOR FAIL")
    sys.exit(ERROR)


# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------
# The connectivity of the .lyt gives the stack as triples of lower layer, via
# and upper layer. V1 and every layer joined above it (M2, V2 and so on to the
# pad) are left out, by the GDS layer numbers that the same file's symbols
# give them. Every other layer that the .lyp or the .lyt layer map names lies
# below V1. That holds the front-end layers that the .lyp lists ahead of V1
# (well to M1) and also the implant and marker layers that it lists after the
# metal stack (SDT, threshold implants, boundary, text, die area), because
# only cells and the floorplan draw them. Every datatype of such a layer is
# compared. A layer number that the kit names nowhere is compared as well and
# reported as unmapped, since nothing places it above V1.
def read_xml(path):
    if not os.path.isfile(path):
        fail(f"no layer map file {path}")
    try:
        return ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {path}: {error}")


def layer_numbers(expression):
    """GDS layer numbers of a connectivity symbol such as '1/0 - 9/0'."""
    numbers = set()
    for part in expression.strip("'\"").split(","):
        pairs = [int(layer) for layer, _ in PAIR.findall(part)]
        if len(pairs) == 2 and "-" in part:
            numbers.update(range(pairs[0], pairs[1] + 1))
        else:
            numbers.update(pairs)
    return numbers


def read_layer_map(lyt_path, lyp_path):
    technology = read_xml(lyt_path)
    properties = read_xml(lyp_path)

    # Interconnect stack and symbols
    connections = []
    for node in technology.iter("connection"):
        names = [name.strip() for name in (node.text or "").split(",")]
        if len(names) == 3:
            connections.append(names)
    symbols = {}
    for node in technology.iter("symbols"):
        name, _, expression = (node.text or "").partition("=")
        symbols[name.strip()] = layer_numbers(expression)
    if not connections or not symbols:
        fail(f"no connectivity in {lyt_path}")

    upper = {"V1"}
    if not any(via == "V1" for _, via, _ in connections):
        fail(f"{lyt_path} has no connection through V1")
    changed = True
    while changed:
        changed = False
        for lower, via, top in connections:
            if (via in upper or lower in upper) and not {via, top} <= upper:
                upper.update((via, top))
                changed = True
    upper_numbers = set()
    for name in upper:
        upper_numbers |= symbols.get(name, set())
    if not symbols.get("V1"):
        fail(f"{lyt_path} gives V1 no GDS layer")

    # Named pairs in listing order
    named = []
    for node in properties.iter("properties"):
        source = node.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            continue
        label = node.findtext("name") or ""
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).strip()
        named.append(((int(match.group(1)), int(match.group(2))), label))
    if not named:
        fail(f"no layers in {lyp_path}")
    for node in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", node.text or ""):
            pair = (int(layer), int(datatype))
            listed = [index for index, (known, label) in enumerate(named) if known == pair]
            if not listed:
                named.append((pair, name))
            elif not named[listed[0]][1]:
                named[listed[0]] = (pair, name)

    # Nothing that the listing puts ahead of V1 may lie above it
    v1_index = next((index for index, (pair, _) in enumerate(named) if pair[0] in symbols["V1"]), None)
    if v1_index is None:
        fail(f"{lyp_path} has no entry for V1 (layer {sorted(symbols['V1'])})")
    misplaced = [label for pair, label in named[:v1_index] if pair[0] in upper_numbers]
    if misplaced:
        fail(f"{lyp_path} lists {', '.join(misplaced)} ahead of V1")

    below = {pair: label for pair, label in named if pair[0] not in upper_numbers}
    if not below:
        fail("the layer list below V1 is empty")
    return below, upper_numbers, {pair: label for pair, label in named}


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return layout, top, pairs


def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


# ----------------------------------------------------------------------------
# Hierarchy match
# ----------------------------------------------------------------------------
# A cell's digest covers its own shapes on the compared layers and the digest
# and placement of every child that has any, so equal digests mean equal flat
# geometry on those layers. Only the shapes and instances that find no equal
# partner on the other side can make a difference, and the flat XOR then runs
# in windows around them. Two instances of the same cell name at the same
# placement are compared cell against cell, so that one moved cell inside a
# slice costs a window the size of that cell and not of the slice.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.x} {text.y} {text.trans.rot} {int(text.trans.is_mirror())} {text.string}"
    polygon = shape.polygon
    return None if polygon is None else f"P {polygon}"


def key_box(key):
    if key.startswith("T "):
        x, y = (int(value) for value in key.split(" ", 3)[1:3])
        return db.Box(x, y, x, y)
    return db.Polygon.from_s(key[2:]).bbox()


def placement(instance):
    text = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


class Hierarchy:
    def __init__(self, layout, pairs, compared):
        self.layout = layout
        self.digest = {}
        self.shapes = {}
        self.children = {}
        indexes = [(pair, pairs[pair]) for pair, _ in compared if pair in pairs]
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            own = {}
            for pair, index in indexes:
                keys = [key for key in map(shape_key, cell.shapes(index).each()) if key]
                if keys:
                    own[pair] = sorted(keys)
            placed = []
            for instance in cell.each_inst():
                child = self.digest.get(instance.cell_index)
                if child is not None:
                    placed.append(f"{child} {placement(instance)}")
            if not own and not placed:
                continue
            placed.sort()
            hasher = hashlib.sha1()
            for pair in sorted(own):
                hasher.update(f"{pair}\n".encode())
                hasher.update("\n".join(own[pair]).encode())
            hasher.update(b"\ninstances\n")
            hasher.update("\n".join(placed).encode())
            self.digest[cell_index] = hasher.hexdigest()
            self.shapes[cell_index] = own
            self.children[cell_index] = placed

    def loose(self, cell_index, unmatched):
        """Instances of the cell whose digest and placement are in unmatched."""
        found = []
        for instance in self.layout.cell(cell_index).each_inst():
            child = self.digest.get(instance.cell_index)
            if child is None:
                continue
            where = placement(instance)
            key = f"{child} {where}"
            if unmatched[key] > 0:
                unmatched[key] -= 1
                found.append((instance.cell.name, where, instance.cell_index, instance.cplx_trans,
                              instance.bbox(), instance.is_regular_array()))
        return found


def windows(first, second, first_cell, second_cell, memo):
    """Boxes in first_cell's coordinates outside which both cells are equal."""
    if (first_cell, second_cell) in memo:
        return memo[(first_cell, second_cell)]
    boxes = []
    if first.digest.get(first_cell) != second.digest.get(second_cell):

        # Own shapes
        own_first = first.shapes.get(first_cell, {})
        own_second = second.shapes.get(second_cell, {})
        for pair in set(own_first) | set(own_second):
            count_first = Counter(own_first.get(pair, []))
            count_second = Counter(own_second.get(pair, []))
            for key in ((count_first - count_second) + (count_second - count_first)).elements():
                boxes.append(key_box(key))

        # Instances, paired by cell name and placement where their digests differ
        count_first = Counter(first.children.get(first_cell, []))
        count_second = Counter(second.children.get(second_cell, []))
        only_first = count_first - count_second
        only_second = count_second - count_first
        if only_first or only_second:
            partners = {}
            for entry in second.loose(second_cell, only_second):
                partners.setdefault(entry[:2], []).append(entry)
            for name, where, cell_index, trans, box, array in first.loose(first_cell, only_first):
                partner = partners.get((name, where))
                if partner and not array:
                    inner = windows(first, second, cell_index, partner.pop()[2], memo)
                    boxes.extend(inner_box.transformed(trans) for inner_box in inner)
                else:
                    boxes.append(box)
            for leftover in partners.values():
                boxes.extend(entry[4] for entry in leftover)
    memo[(first_cell, second_cell)] = boxes
    return boxes


# ----------------------------------------------------------------------------
# Tiled XOR
# ----------------------------------------------------------------------------
# Texts become 2x2 dbu boxes that carry their string as a property, and the
# two sides are subtracted under a same-property constraint, so a label that
# keeps its place but changes its string is a difference.
TEXT_SCRIPT = ("var pa = {a}.polygons(1, 'text'); var pb = {b}.polygons(1, 'text'); "
               "_output({out}, pa.not(pb, PropertyConstraint.SamePropertiesConstraint) + "
               "pb.not(pa, PropertyConstraint.SamePropertiesConstraint), false)")


def run_xor(sides, compared, area, frame, threads, tile_um):
    """XOR of every compared pair inside frame (um), and inside area if given."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = min(layout.dbu for layout, _, _ in sides)
    processor.tile_size(tile_um, tile_um)
    processor.frame = frame
    keep = []
    results = {}
    for number, (pair, want_texts) in enumerate(compared):
        names = []
        for side, (layout, top, pairs) in enumerate(sides):
            index = pairs.get(pair)
            if index is None:
                index = layout.layer()
            name = f"{'ab'[side]}{number}"
            iterator = top.begin_shapes_rec(index)
            if area is not None:
                iterator.region = area
            processor.input(name, iterator)
            if want_texts:
                texts = db.Texts(iterator.dup())
                keep.append(texts)
                processor.input(f"t{name}", texts)
            names.append(name)
        shapes = db.Region()
        processor.output(f"x{number}", shapes)
        processor.queue(f"_output(x{number}, {names[0]} ^ {names[1]})")
        labels = db.Region()
        if want_texts:
            processor.output(f"y{number}", labels)
            processor.queue(TEXT_SCRIPT.format(a=f"t{names[0]}", b=f"t{names[1]}", out=f"y{number}"))
        results[pair] = (shapes, labels)
    processor.execute("layout XOR")
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_markers(path, top_name, results, labels, dbu, limit):
    database = rdb.ReportDatabase("layout XOR below V1")
    database.top_cell_name = top_name
    cell = database.create_cell(top_name)
    to_um = db.CplxTrans(dbu)
    for pair, (shapes, texts) in results.items():
        for kind, region in (("polygons", shapes), ("texts", texts)):
            if region.is_empty():
                continue
            category = database.create_category(f"{pair[0]}/{pair[1]} {labels.get(pair, 'unmapped')} {kind}")
            for count, polygon in enumerate(region.each()):
                if count >= limit:
                    break
                item = database.create_item(cell.rdb_id(), category.rdb_id())
                item.add_value(to_um * db.Polygon(polygon))
                if kind == "texts":
                    item.add_value(f"text {polygon.property('text')}")
    database.save(path)


def main():
    parser = argparse.ArgumentParser(description="Flat XOR of two layouts below V1")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--lyt", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--lyp", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--markers", type=int, default=1000, help="markers kept per layer")
    parser.add_argument("--flat", action="store_true", help="XOR the whole layout, skip the hierarchy match")
    options = parser.parse_args()
    start = time.time()

    # Layers below V1
    below, upper_numbers, labels = read_layer_map(options.lyt, options.lyp)
    print(f"layout_xor: layers at or above V1 (GDS layer numbers): {' '.join(map(str, sorted(upper_numbers)))}")
    print("layout_xor: layers below V1 in the kit's map:")
    for pair in sorted(below):
        print(f"  {pair[0]:>3}/{pair[1]:<3}  {below[pair]}")

    # Pairs present in either layout
    for path in (options.first, options.second):
        if not os.path.isfile(path):
            fail(f"no layout {path}")
    sides = [load(options.first, options.top), load(options.second, options.top)]
    loaded = time.time()
    present = set(sides[0][2]) | set(sides[1][2])
    compared = []
    skipped = []
    for pair in sorted(present):
        if pair[0] in upper_numbers:
            skipped.append(pair)
            continue
        want_texts = any(pair in pairs and has_texts(layout, pairs[pair]) for layout, _, pairs in sides)
        compared.append((pair, want_texts))
    if not compared:
        fail("no layer below V1 is present in either layout")
    pair_lists = [f"compared: {' '.join(f'{l}/{d}' for (l, d), _ in compared)}",
                  f"not compared (at or above V1): {' '.join(f'{l}/{d}' for l, d in skipped)}"]
    for line in pair_lists:
        print(f"layout_xor: {line}")

    # Area to XOR
    # Layouts with different database units go flat, since the match compares
    # integer coordinates. The tiling processor scales each input to its own.
    (first, first_top, _), (second, second_top, _) = sides
    extent = first_top.dbbox() + second_top.dbbox()
    flat = options.flat or first.dbu != second.dbu
    if flat:
        area = None
        frame = extent
        scope = f"flat XOR over the whole of {options.top}"
    else:
        first_hierarchy = Hierarchy(first, sides[0][2], compared)
        second_hierarchy = Hierarchy(second, sides[1][2], compared)
        boxes = windows(first_hierarchy, second_hierarchy, first_top.cell_index(), second_top.cell_index(), {})
        del first_hierarchy, second_hierarchy
        area = db.Region([box.enlarged(4, 4) for box in boxes]).merged()
        frame = area.bbox().to_dtype(first.dbu)
        window_area = area.area() * first.dbu ** 2
        scope = (f"hierarchy match left {area.count()} windows, {window_area:.1f} um2 "
                 f"({window_area / extent.area() * 100:.4f}% of {options.top}) for the flat XOR")
    matched = time.time()
    print(f"layout_xor: {scope}")

    # XOR
    results = {pair: (db.Region(), db.Region()) for pair, _ in compared}
    if area is None or not area.is_empty():
        results = run_xor(sides, compared, area, frame, options.threads, options.tile)
    finished = time.time()

    os.makedirs(options.out_dir, exist_ok=True)
    lines = []
    total = 0
    for pair, want_texts in compared:
        shapes, texts = (region.merged() for region in results[pair])
        results[pair] = (shapes, texts)
        shape_count = shapes.count()
        text_count = texts.count()
        total += shape_count + text_count
        where = "".join("AB"[side] if pair in sides[side][2] else "-" for side in range(2))
        label = labels.get(pair, "unmapped, compared")
        text_field = f"{text_count:>8}" if want_texts else f"{'-':>8}"
        verdict = "PASS" if shape_count + text_count == 0 else "FAIL"
        lines.append(f"{pair[0]:>3}/{pair[1]:<3}  {label:<20} {where}  {shape_count:>8} {text_field}  {verdict}")
    header = f"{'layer':<7}  {'name':<20} in  {'polygons':>8} {'texts':>8}  result"
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    timing = (f"read {loaded - start:.1f} s, match {matched - loaded:.1f} s, XOR {finished - matched:.1f} s "
              f"on {options.threads} threads with {options.tile:g} um tiles, peak memory {memory:.0f} MB")
    verdict = "XOR PASS" if total == 0 else "XOR FAIL"
    report = [f"layout XOR below V1 of {options.top}",
              f"A: {os.path.abspath(options.first)}",
              f"B: {os.path.abspath(options.second)}",
              *pair_lists, scope, "", header, *lines, "", timing, verdict]
    with open(os.path.join(options.out_dir, "xor_report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    write_markers(os.path.join(options.out_dir, "xor.lyrdb"), options.top, results, labels,
                  min(first.dbu, second.dbu), options.markers)

    print("\n".join(report[report.index(header):]))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
