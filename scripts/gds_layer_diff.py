#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layer_diff.py
# Layers that differ between two layouts
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_layer_diff: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="compare two layouts layer by layer")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layer-properties", help="layer properties file that names the layers")
    parser.add_argument("--out", required=True, help="table of the comparison")
    options = parser.parse_args()

    # names such as "19 / 0 M1 drawing" in the layer properties
    names = {}
    if options.layer_properties:
        with open(options.layer_properties) as stream:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.+?)</name>", stream.read()):
                names[f"{match.group(1)}/{match.group(2)}"] = match.group(3).strip()
        if not names:
            fail(f"no layer names in {options.layer_properties}")

    base, base_top = read(options.base)
    changed, changed_top = read(options.changed)
    if base.dbu != changed.dbu:
        fail(f"database units differ: {base.dbu} and {changed.dbu}")

    keys = {}
    for layout, which in ((base, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[which] = index

    # The layouts are compared level by level, which is quick where they share
    # their cells: each shared cell's own shapes, the top cell's instances
    # (a placed cell or via that moved, appeared or went counts on every
    # layer it holds), and the top cell's own shapes (the wires).
    def cell_layers(layout, cell):
        return {key for key, (index) in layer_keys(layout).items()
                if not cell.bbox(index).empty()}

    def layer_keys(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()}

    base_keys = layer_keys(base)
    changed_keys = layer_keys(changed)

    def region(layout, keys, cell, key):
        if key not in keys:
            return db.Region()
        return db.Region(cell.shapes(keys[key]))

    polygons = {key: 0 for key in keys}
    areas = {key: 0.0 for key in keys}
    instances = {key: 0 for key in keys}
    cells_changed = {key: 0 for key in keys}

    base_cells = {cell.name: cell for cell in base.each_cell()}
    changed_cells = {cell.name: cell for cell in changed.each_cell()}
    for name in sorted(set(base_cells) | set(changed_cells)):
        if name == base_top.name:
            continue
        if name not in base_cells or name not in changed_cells:
            continue
        for key in keys:
            difference = region(base, base_keys, base_cells[name], key) ^ \
                region(changed, changed_keys, changed_cells[name], key)
            if not difference.is_empty():
                cells_changed[key] += 1
                polygons[key] += difference.count()
                areas[key] += difference.area() * base.dbu * base.dbu

    def placements(layout, top):
        found = {}
        for instance in top.each_inst():
            item = (instance.cell.name, str(instance.cplx_trans))
            found[item] = found.get(item, 0) + 1
        return found

    base_placed = placements(base, base_top)
    changed_placed = placements(changed, changed_top)
    layers_of = {}
    for item in set(base_placed) | set(changed_placed):
        count = abs(base_placed.get(item, 0) - changed_placed.get(item, 0))
        if count == 0:
            continue
        name = item[0]
        if name not in layers_of:
            cell = base_cells.get(name) or changed_cells.get(name)
            layout = base if name in base_cells else changed
            layers_of[name] = cell_layers(layout, cell)
        for key in layers_of[name]:
            instances[key] += count

    for key in keys:
        difference = region(base, base_keys, base_top, key) ^ region(changed, changed_keys, changed_top, key)
        polygons[key] += difference.count()
        areas[key] += difference.area() * base.dbu * base.dbu

    rows = []
    for key in sorted(keys):
        layer, datatype = key
        name = names.get(f"{layer}/{datatype}", "")
        rows.append((layer, datatype, name, polygons[key] + instances[key] + cells_changed[key], areas[key],
                     instances[key]))

    with open(options.out, "w") as stream:
        stream.write(f"{'layer':>9}  {'name':<16} {'changes':>9} {'instances':>9} {'wire area (um2)':>15}  mask\n")
        for layer, datatype, name, count, area, placed in rows:
            status = "changed" if count else "same"
            stream.write(f"{layer:>5}/{datatype:<3}  {name:<16} {count:>9} {placed:>9} {area:>15.4f}  {status}\n")
    changed_layers = [f"{name or f'{layer}/{datatype}'}" for layer, datatype, name, count, _, _ in rows if count]
    print(f"gds_layer_diff: {len(rows)} layers compared, {len(changed_layers)} changed: "
          f"{' '.join(changed_layers) if changed_layers else 'none'}")


if __name__ == "__main__":
    main()
