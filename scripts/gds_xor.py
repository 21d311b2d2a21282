#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_xor.py
# Layer-by-layer XOR of a GDS against a reference
# ------------------------------------------------------------------

import argparse
import collections
import itertools
import sys
import time

import klayout.db as db

# differences listed for each layer
SHOWN = 5


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True, help="top cell that both files must have")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0)
    return parser.parse_args()


def read(path, role, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"the {role} {path} cannot be read: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise RuntimeError(f"the {role} {path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    return layout


def texts(layout, layer):
    """Flattened texts of one layer, each as string, position, size and justification."""
    if layer is None:
        return collections.Counter()
    held = any(next(cell.shapes(layer).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell())
    if not held:
        return collections.Counter()
    return collections.Counter(str(text) for text in db.Texts(layout.top_cell().begin_shapes_rec(layer)).each())


def main():
    args = parse_arguments()
    start = time.time()
    try:
        reference = read(args.reference, "reference", args.top)
        candidate = read(args.candidate, "candidate", args.top)
    except RuntimeError as error:
        print(f"FAIL gds xor: {error}")
        return 1
    if reference.dbu != candidate.dbu:
        print(f"FAIL gds xor: database unit {reference.dbu} um in the reference, {candidate.dbu} um here")
        return 1

    # every layer of either file; one missing from a file is empty there
    infos = {}
    for layout in (reference, candidate):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    layers = sorted(infos)
    reference_top = reference.top_cell()
    candidate_top = candidate.top_cell()
    drawn = [key for key in layers if reference.find_layer(infos[key]) is not None
             and not reference_top.bbox(reference.find_layer(infos[key])).empty()]
    if not drawn:
        print(f"FAIL gds xor: the reference {args.reference} has no shapes")
        return 1

    # Polygons are compared flat in tiles. A shape that crosses tiles is read
    # in each, and each tile keeps the XOR within its own bounds.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = reference.dbu
    processor.tile_size(args.tile_um, args.tile_um)
    results = {}
    for number, key in enumerate(layers):
        for name, layout, top in (("a", reference, reference_top), ("b", candidate, candidate_top)):
            index = layout.find_layer(infos[key])
            if index is None:
                processor.input(f"{name}{number}", db.Region())
            else:
                processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
    processor.execute("gds xor")

    failed = []
    for key in layers:
        region = results[key].merged()
        name = f"{key[0]}/{key[1]}"
        if region.is_empty():
            continue
        failed.append(name)
        print(f"layer {name}: {region.count()} XOR polygons, {region.area() * reference.dbu ** 2:.6f} um2")
        for polygon in itertools.islice(region.each(), SHOWN):
            print(f"  at {polygon.to_dtype(reference.dbu).bbox()}")

    # Texts carry no area, so they are compared as lists.
    text_count = 0
    for key in layers:
        wanted = texts(reference, reference.find_layer(infos[key]))
        found = texts(candidate, candidate.find_layer(infos[key]))
        text_count += sum(wanted.values())
        if wanted == found:
            continue
        missing = wanted - found
        extra = found - wanted
        name = f"{key[0]}/{key[1]}"
        failed.append(f"{name} texts")
        print(f"layer {name}: texts differ, {sum(missing.values())} only in the reference, {sum(extra.values())} only here")
        for text in list(missing)[:SHOWN]:
            print(f"  reference {text}")
        for text in list(extra)[:SHOWN]:
            print(f"  here      {text}")

    seconds = time.time() - start
    if failed:
        count = len({entry.split()[0] for entry in failed})
        print(f"FAIL gds xor: {count} of {len(layers)} layers differ from the reference {args.reference}: "
              f"{', '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"PASS gds xor: {len(layers)} layers, {len(drawn)} with shapes, and {text_count} texts equal to the reference, "
          f"tolerance 0 ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
