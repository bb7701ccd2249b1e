#!/usr/bin/env python3
# ============================================================================
# compare_masks.py -- masks changed between two GDS files
# ============================================================================

"""Compares two GDS files of one design cell by cell and layer by layer, and
lists the masks whose shapes differ. A metal-only change may alter M1 to M9
and V1 to V9. It fails if a base layer changed.

    compare_masks.py START_GDS NEW_GDS [--report FILE] [--expect-fail base_layers]
                     [--difference-gds FILE]

With --difference-gds it also writes the shapes of each changed metal layer
that one file holds and the other does not, flattened below the top cell,
hardened blocks left out, on the layer's own number.
"""

import argparse
import collections
import sys

import klayout.db as db

# ASAP7 drawing layers (GDS layer/datatype 0), by mask
BASE_LAYERS = {
    1: "NW", 2: "FIN", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE", 12: "NSELECT",
    13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT",
}
METAL_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9",
}
MARKER_LAYERS = {100: "BOUNDARY", 101: "TEXT", 235: "DIEAREA"}


def layer_name(layer, datatype):
    if datatype == 0 and layer in BASE_LAYERS:
        return BASE_LAYERS[layer]
    if datatype == 0 and layer in METAL_LAYERS:
        return METAL_LAYERS[layer]
    if layer in MARKER_LAYERS:
        return MARKER_LAYERS[layer]
    stem = METAL_LAYERS.get(layer) or BASE_LAYERS.get(layer) or "layer %d" % layer
    return "%s/%d" % (stem, datatype)


def layer_kind(layer, datatype):
    """base, metal, or other for labels, pins and markers, which are no mask.
    An unknown drawing layer counts as a base layer."""
    if layer in MARKER_LAYERS or datatype != 0:
        return "other"
    if layer in METAL_LAYERS:
        return "metal"
    return "base"


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"compare_masks: cannot read {path}: {error}")
    if layout.cells() == 0:
        sys.exit(f"compare_masks: {path} holds no cell")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, layers


def cell_shapes(layout, cell, index):
    return sorted(shape.to_s() for shape in cell.shapes(index).each())


def cell_instances(layout, cell):
    instances = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell(instance.cell_index).name, str(array.trans))
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        instances[key] += 1
    return instances


def subtree_layers(layout, layers):
    """The layers that hold shapes in each cell and the cells below it."""
    result = {}

    def visit(cell_index):
        if cell_index in result:
            return result[cell_index]
        cell = layout.cell(cell_index)
        found = {key for key, index in layers.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= visit(child)
        result[cell_index] = found
        return found

    for cell in layout.each_cell():
        visit(cell.cell_index())
    return {layout.cell(index).name: found for index, found in result.items()}


def compare(start_path, new_path):
    start, start_layers = read(start_path)
    new, new_layers = read(new_path)
    start_below = subtree_layers(start, start_layers)
    new_below = subtree_layers(new, new_layers)
    keys = sorted(set(start_layers) | set(new_layers))

    changed = collections.defaultdict(set)
    start_cells = {cell.name: cell for cell in start.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    if start.top_cell().name != new.top_cell().name:
        sys.exit(f"compare_masks: top cells {start.top_cell().name} and {new.top_cell().name} differ")

    for name in sorted(set(start_cells) | set(new_cells)):
        if name not in start_cells or name not in new_cells:
            for key in start_below.get(name, set()) | new_below.get(name, set()):
                changed[key].add(f"cell {name} only in one file")
            continue
        for key in keys:
            old_shapes = cell_shapes(start, start_cells[name], start_layers[key]) if key in start_layers else []
            new_shapes = cell_shapes(new, new_cells[name], new_layers[key]) if key in new_layers else []
            if old_shapes != new_shapes:
                old_count, new_count = collections.Counter(old_shapes), collections.Counter(new_shapes)
                count = sum(((old_count - new_count) + (new_count - old_count)).values())
                changed[key].add(f"cell {name}: {count} shapes")
        old_instances = cell_instances(start, start_cells[name])
        new_instances = cell_instances(new, new_cells[name])
        if old_instances != new_instances:
            moved = (old_instances - new_instances) + (new_instances - old_instances)
            for (child, *_), count in moved.items():
                for key in start_below.get(child, set()) | new_below.get(child, set()):
                    changed[key].add(f"cell {name}: {count} instances of {child}")
    cells = sorted({where.split(":")[0].split()[1] for places in changed.values() for where in places})
    return keys, changed, cells


def write_difference(start_path, new_path, keys, changed, output):
    start, start_layers = read(start_path)
    new, new_layers = read(new_path)
    result = db.Layout()
    result.dbu = new.dbu
    top = result.create_cell(new.top_cell().name + "_difference")
    count = 0
    for key in keys:
        if key not in changed or layer_kind(*key) != "metal":
            continue
        regions = []
        for layout, layers in ((start, start_layers), (new, new_layers)):
            shapes = layout.top_cell().begin_shapes_rec(layers[key]) if key in layers else None
            region = db.Region()
            if shapes is not None:
                shapes.unselect_cells("vdiv_lane*")
                region = db.Region(shapes)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        top.shapes(result.layer(*key)).insert(difference)
        count += difference.count()
    result.write(output)
    print(f"compare_masks: {count} shapes of difference written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--report")
    parser.add_argument("--difference-gds")
    parser.add_argument("--expect-fail", action="append", default=[], choices=["base_layers"])
    options = parser.parse_args()

    keys, changed, cells = compare(options.start_gds, options.new_gds)
    lines = [f"Masks of {options.new_gds} against {options.start_gds}", "",
             f"  {'layer':<12} {'GDS':>7}  {'kind':<6} {'state':<10} where"]
    for key in keys:
        kind = layer_kind(*key)
        state = "changed" if key in changed else "unchanged"
        where = "; ".join(sorted(changed[key])[:3]) if key in changed else ""
        lines.append(f"  {layer_name(*key):<12} {'%d/%d' % key:>7}  {kind:<6} {state:<10} {where}")
    masks_changed = [layer_name(*key) for key in keys if key in changed and layer_kind(*key) != "other"]
    base_changed = [layer_name(*key) for key in keys if key in changed and layer_kind(*key) == "base"]
    lines += ["", "Cells whose own shapes or instances differ: " + (", ".join(cells) if cells else "none"),
              "Masks changed: " + (", ".join(masks_changed) if masks_changed else "none"),
              "Base layers changed: " + (", ".join(base_changed) if base_changed else "none")]
    verdict = "FAIL base_layers" if base_changed else "PASS base_layers"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)

    if options.difference_gds:
        write_difference(options.start_gds, options.new_gds, keys, changed, options.difference_gds)

    failed = {"base_layers"} if base_changed else set()
    expected = set(options.expect_fail)
    if expected:
        if failed != expected:
            print(f"compare_masks: expected to fail {sorted(expected)}, failed {sorted(failed)}")
            sys.exit(1)
        print("compare_masks: the planted change was caught")
        sys.exit(0)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
