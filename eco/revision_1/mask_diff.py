#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db


LAYER_PROPERTIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"


def layer_names(path):
    """Names of the platform's GDS layers, such as M2 drawing, by layer and datatype."""
    names = {}
    text = path.read_text()
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def log(message):
    print(f"mask-diff: {message}", flush=True)


def top_of(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, wants 1")
    return tops[0]


VIA_PREFIX = "VIA_"


def placements(layout, top):
    """Each cell instance of the top cell, vias aside, as its cell's name and its transformation."""
    found = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(VIA_PREFIX):
            continue
        key = (name, str(instance.dcplx_trans), instance.size())
        found[key] = found.get(key, 0) + 1
    return found


def cell_shapes(layout, cell):
    """A fingerprint of a cell's own shapes on each layer."""
    prints = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            prints[(info.layer, info.datatype)] = sorted(str(shape) for shape in shapes.each())
    return prints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layers", default=str(LAYER_PROPERTIES), help="layer properties of the platform")
    args = parser.parse_args()
    started = time.time()
    try:
        names = layer_names(Path(args.layers))
    except (OSError, ValueError) as error:
        log(f"FAIL: cannot read the layer names: {error}")
        return 1

    layouts = []
    for path in (args.before, args.after):
        log(f"reading {path}")
        layout = db.Layout()
        try:
            layout.read(path)
            top = top_of(layout, path)
        except (RuntimeError, ValueError) as error:
            log(f"FAIL: cannot read {path}: {error}")
            return 1
        layouts.append((layout, top))
    (before, top_before), (after, top_after) = layouts
    if before.dbu != after.dbu:
        log(f"FAIL: database units differ ({before.dbu} and {after.dbu})")
        return 1
    failures = 0

    # Compare the cells that the top places, and their own layouts
    if placements(before, top_before) != placements(after, top_after):
        log("FAIL: the top cell places other cells or the same cells elsewhere")
        failures += 1
    else:
        log(f"{sum(placements(after, top_after).values())} cell instances, vias aside, in the same places")
    names_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    names_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    if set(names_before) != set(names_after):
        log(f"FAIL: the cell libraries differ ({len(names_before)} and {len(names_after)} cells)")
        failures += 1
    differing_cells = [name for name in sorted(set(names_before) & set(names_after))
                       if cell_shapes(before, names_before[name]) != cell_shapes(after, names_after[name])]
    for name in differing_cells[:10]:
        log(f"FAIL: cell {name} is drawn differently")
    failures += len(differing_cells)
    log(f"{len(names_after)} cells below the top drawn alike" if not differing_cells else
        f"{len(differing_cells)} cells below the top differ")

    # Compare the routing layer by layer: the top cell's own shapes and its vias, the cells' layouts left out
    layers = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in
                     (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"  {'layer':>9} {'name':18} {'top shapes before':>18} {'after':>8} {'removed':>8} {'added':>8}  mask")
    changed = []
    for layer, datatype in layers:
        regions = []
        counts = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            counts.append(top.shapes(index).size())
            walker = top.begin_shapes_rec(index)
            walker.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                                   if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX)])
            regions.append(db.Region(walker))
        removed = (regions[0] - regions[1]).merged()
        added = (regions[1] - regions[0]).merged()
        texts_differ = False
        if removed.is_empty() and added.is_empty():
            texts = []
            for layout, top in layouts:
                index = layout.find_layer(layer, datatype)
                texts.append(sorted(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts))
                             if index is not None else [])
            texts_differ = texts[0] != texts[1]
        differs = not removed.is_empty() or not added.is_empty() or texts_differ
        if differs:
            changed.append((layer, datatype))
        print(f"  {layer:>5}/{datatype:<3} {names.get((layer, datatype), '-'):18} {counts[0]:18d} {counts[1]:8d} {removed.count():8d} {added.count():8d}  "
              f"{'changed' if differs else 'same'}")
    log(f"masks changed: {', '.join(names.get(key, '%d/%d' % key) for key in changed) or 'none'}")
    if failures:
        log(f"FAIL: {failures} faults below the top cell, in {time.time() - started:.1f} s")
        return 1
    log(f"pass: {len(changed)} of {len(layers)} layers differ, all in the routing of the top cell, "
        f"in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
