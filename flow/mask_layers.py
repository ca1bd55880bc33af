#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# ASAP7 MASK CLASSES
# GDS layer numbers of the drawn layers, grouped as the kit's design rule manual groups them (asap7_drm_201207a,
# tables 2.1.1 to 2.3.1). The middle-of-line layers LIG, LISD and V0 count with the base. They are drawn only inside
# the cells and the router has no via on V0, so a metal-only change starts at M1.
FRONT_END = {1: "WELL", 2: "FIN", 7: "GATE", 10: "GCUT", 11: "ACTIVE", 12: "NSELECT", 13: "PSELECT", 88: "SDT",
             97: "SLVT", 98: "LVT", 110: "SRAMVT"}
MIDDLE_OF_LINE = {16: "LIG", 17: "LISD", 18: "V0"}
BACK_END = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
            60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}
MASKS = {**FRONT_END, **MIDDLE_OF_LINE, **BACK_END}
DRAWING = 0
TILE = 20.0


def fail(message):
    print(f"mask_layers: {message}", file=sys.stderr)
    sys.exit(1)


def mask_class(layer, datatype):
    if datatype != DRAWING or layer not in MASKS:
        return "marker"
    return "metal" if layer in BACK_END else "base"


def layer_names(path):
    """(layer, datatype) to the name that the kit's layer properties give it, such as 'M1 drawing'."""
    names = {}
    if not os.path.isfile(path):
        return names
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        fail(f"cannot read the layer properties {path}: {error}")
    for properties in tree.iter("properties"):
        numbers = properties.findtext("source", "").split("@")[0].split("/")
        if len(numbers) != 2 or not all(number.isdigit() for number in numbers):
            continue
        words = properties.findtext("name", "").replace("/", " ").split()
        while words and words[0].isdigit():
            words.pop(0)
        if words:
            names[(int(numbers[0]), int(numbers[1]))] = " ".join(words)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"cannot read {path}: it has {len(tops)} top cells")
    return layout, tops[0]


def placement(instance, names):
    """A key that two instances share when they place the same cell in the same way."""
    transformation = instance.cplx_trans if instance.is_complex() else instance.trans
    key = (names[instance.cell_index], str(transformation))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def changed_cells(before, after, layers):
    """Names of the cells below the top, in both files, whose own shapes, instances or children differ."""
    names_before = {cell.cell_index(): cell.name for cell in before.each_cell()}
    names_after = {cell.cell_index(): cell.name for cell in after.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    changed = set()

    # Bottom-up, so that every cell is judged after its children.
    for index in before.each_cell_bottom_up():
        cell = before.cell(index)
        other = cells_after.get(cell.name)
        if cell.is_top() or other is None:
            continue
        differs = any(names_before[child] in changed for child in cell.each_child_cell())
        if not differs:
            differs = Counter(placement(instance, names_before) for instance in cell.each_inst()) != \
                Counter(placement(instance, names_after) for instance in other.each_inst())
        for index_before, index_after in layers.values():
            if differs:
                break
            differs = not (db.Region(cell.shapes(index_before)) ^ db.Region(other.shapes(index_after))).is_empty()
        if differs:
            changed.add(cell.name)
    return changed


def unmatched(keys, extra, changed):
    """Cells of the top's instances that the other top lacks, and the changed cells, with the instance count."""
    cells = set()
    count = 0
    for cell_index, key in keys:
        if key[0] in changed:
            cells.add(cell_index)
            count += 1
        elif extra.get(key):
            extra[key] -= 1
            cells.add(cell_index)
            count += 1
    return cells, count


def drawn(layout, cells, layer_index):
    return any(not layout.cell(cell_index).bbox(layer_index).empty() for cell_index in cells)


def flat_difference(before, top_before, index_before, after, top_after, index_after, threads):
    """XOR of one layer of both flattened layouts, tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.input("before", before, top_before.cell_index(), index_before)
    processor.input("after", after, top_after.cell_index(), index_after)
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    difference = db.Region()
    processor.output("difference", difference)

    # _tile is nil where the layer is too small to be tiled.
    processor.queue("_output(difference, _tile ? (before ^ after) & _tile : before ^ after, false)")
    processor.execute("mask_layers")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description="List the mask layers whose geometry differs between two GDS files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1), help="threads of the XOR")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--properties", default=os.path.join(platform, "KLayout/asap7.lyp"),
                        help="KLayout layer properties that name the layers")
    arguments = parser.parse_args()
    start = time.time()

    # READ
    names = layer_names(arguments.properties)
    before, top_before = read(arguments.before)
    after, top_after = read(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"cannot compare: database units {before.dbu} and {after.dbu} differ")

    # LAYERS
    # A layer that one file lacks is added to it empty.
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = {}
    for layer, datatype in keys:
        info = db.LayerInfo(layer, datatype)
        layers[(layer, datatype)] = (before.layer(info), after.layer(info))

    # HIERARCHY
    # A layer can differ only where the top cells' own shapes differ on it, or where an instance that one top lacks
    # or a changed cell has shapes on it. Only such layers are flattened and compared.
    changed = changed_cells(before, after, layers)
    names_before = {cell.cell_index(): cell.name for cell in before.each_cell()}
    names_after = {cell.cell_index(): cell.name for cell in after.each_cell()}
    keys_before = [(instance.cell_index, placement(instance, names_before)) for instance in top_before.each_inst()]
    keys_after = [(instance.cell_index, placement(instance, names_after)) for instance in top_after.each_inst()]
    count_before = Counter(key for cell_index, key in keys_before)
    count_after = Counter(key for cell_index, key in keys_after)
    cells_before, unmatched_before = unmatched(keys_before, count_before - count_after, changed)
    cells_after, unmatched_after = unmatched(keys_after, count_after - count_before, changed)
    hierarchy_time = time.time() - start

    # XOR BY LAYER
    results = []
    flattened = 0
    for key in keys:
        index_before, index_after = layers[key]
        try:
            own = db.Region(top_before.shapes(index_before)) ^ db.Region(top_after.shapes(index_after))
            if own.is_empty() and not drawn(before, cells_before, index_before) \
                    and not drawn(after, cells_after, index_after):
                results.append((key, 0, 0))
                continue
            difference = flat_difference(before, top_before, index_before, after, top_after, index_after,
                                         arguments.threads)
        except RuntimeError as error:
            fail(f"cannot read layer {key[0]}/{key[1]}: {error}")
        flattened += 1
        results.append((key, difference.count(), difference.area()))

    # REPORT
    lines = [f"before {arguments.before} ({top_before.name}, {len(keys_before)} instances)",
             f"after  {arguments.after} ({top_after.name}, {len(keys_after)} instances)",
             f"{len(changed)} cells of the same name differ, {unmatched_before} and {unmatched_after} top instances "
             f"unmatched, {flattened} of {len(keys)} layers flattened; text labels are not compared",
             ""]
    differing = []
    for (layer, datatype), count, area in results:
        name = names.get((layer, datatype), "")
        kind = mask_class(layer, datatype)
        if count:
            differing.append((name, layer, datatype, kind))
            verdict = f"differs  {count} polygon{'s' if count > 1 else ''}, {area * before.dbu ** 2:.6f} um2"
        else:
            verdict = "same"
        lines.append(f"{name:<20} {layer:>3}/{datatype:<3} {kind:<6} {verdict}")
    lines.append("")
    lines.append("layers that differ: " + (", ".join(f"{name} ({layer}/{datatype})" if name else f"{layer}/{datatype}"
                                                     for name, layer, datatype, kind in differing) or "none"))
    masks = [MASKS[layer] for name, layer, datatype, kind in differing if kind != "marker"]
    lines.append("masks that differ: " + (" ".join(masks) or "none"))
    base = [MASKS[layer] for name, layer, datatype, kind in differing if kind == "base"]
    lines.append("base layers differ: " + " ".join(base) if base else "base layers: none differs")
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error.strerror}")

    print(f"mask_layers: {len(keys)} layers, {len(differing)} differ, {len(base)} of them base layers "
          f"({hierarchy_time:.1f} s to read and match, {time.time() - start:.1f} s in all)")
    print(f"mask_layers: {lines[-2]}")
    print(f"mask_layers: {lines[-1]}")


if __name__ == "__main__":
    main()
