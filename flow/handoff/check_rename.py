#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_rename.py
# Renamed hand-off view against the view as written
# ------------------------------------------------------------------
"""The renamed view must equal the view as written once its names are
mapped back, and must hold none of the old names.

Text views are compared line by line: each whole word of the renamed view
that is a new name is put back to the old one, and the lines must then be
the same. A GDS is read by KLayout: the renamed top cell is put back to its
old name in memory, and the two layouts must then have the same layers,
cells, instances and shapes."""

import argparse
import pathlib
import re
import sys

REPORTED = 10


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="the view as the layout session wrote it")
    parser.add_argument("--renamed", required=True, help="the hand-off view")
    parser.add_argument("--map", action="append", required=True, metavar="OLD=NEW",
                        help="a name and its new name; the first is the block's own")
    arguments = parser.parse_args()
    names = {}
    for entry in arguments.map:
        old, _, new = entry.partition("=")
        if not re.fullmatch(r"\w+", old) or not re.fullmatch(r"\w+", new) or old == new:
            sys.exit(f"check_rename: FAIL unparsed --map {entry}")
        names[old] = new
    if len(set(names.values())) != len(names) or set(names) & set(names.values()):
        sys.exit("check_rename: FAIL the names do not map one to one")
    return arguments, names


# ------------------------------------------------------------------
# Text views
# ------------------------------------------------------------------

def word_pattern(names):
    choices = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    return re.compile(rf"(?<![A-Za-z0-9_])(?:{choices})(?![A-Za-z0-9_])")


def compare_text(written_path, renamed_path, names):
    """Failures, the count of names mapped back and the count of lines."""
    back = {new: old for old, new in names.items()}
    old_words = word_pattern(names)
    new_words = word_pattern(back)
    every_name = list(names) + list(back)
    found = []
    mapped = 0
    with open(written_path, encoding="latin-1") as written, open(renamed_path, encoding="latin-1") as renamed:
        number = 0
        pin = ""
        for number, (first, second) in enumerate(zip(written, renamed), 1):
            # the LEF pin that a line belongs to, for the report
            if first.startswith("  PIN "):
                pin = f" (pin {first.split()[1]})"
            # most lines carry no name at all
            if first == second and not any(name in first for name in every_name):
                continue
            left = old_words.search(second)
            taken = new_words.search(first)
            restored, count = new_words.subn(lambda match: back[match.group()], second)
            mapped += count
            if left:
                found.append(f"line {number} of the renamed view still holds {left.group()}: {second.strip()[:100]}")
            elif taken:
                found.append(f"line {number} of the view as written already holds {taken.group()}")
            elif restored != first:
                found.append(f"line {number}{pin} differs: '{first.strip()[:100]}' as written, "
                             f"'{second.strip()[:100]}' renamed")
        rest_written = sum(1 for _ in written)
        rest_renamed = sum(1 for _ in renamed)
    if rest_written or rest_renamed:
        found.append(f"{number + rest_written} lines as written, {number + rest_renamed} renamed")
    failures = found[:REPORTED]
    if len(found) > REPORTED:
        failures.append(f"{len(found)} differences in all")
    return failures, mapped, number


# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

def compare_gds(written_path, renamed_path, names):
    import klayout.db as db

    failures = []
    written = db.Layout()
    written.read(str(written_path))
    renamed = db.Layout()
    renamed.read(str(renamed_path))

    mapped = 0
    for old, new in names.items():
        if renamed.has_cell(old):
            failures.append(f"the renamed GDS still holds the cell {old}")
        if written.has_cell(new):
            failures.append(f"the GDS as written already holds the cell {new}")
        if renamed.has_cell(new):
            renamed.cell(new).name = old
            mapped += 1
    block = next(iter(names))
    tops = [cell.name for cell in renamed.top_cells()]
    if tops != [block]:
        failures.append(f"top cells of the renamed GDS are {', '.join(tops)}, not {names[block]} alone")
    if failures:
        return failures, mapped, renamed.cells()

    # every difference that the comparison reports, by cell and layer
    found = []
    place = {"cell": "", "layer": ""}
    diff = db.LayoutDiff()

    def note(text):
        found.append(f"{text} in {place['cell']}{' on ' + place['layer'] if place['layer'] else ''}")

    def begin_cell(cell_a, cell_b):
        place["cell"], place["layer"] = (cell_a or cell_b).name, ""

    def begin_layer(layer, index_a, index_b):
        place["layer"] = f"{layer.layer}/{layer.datatype}"

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = lambda dbu_a, dbu_b: note(f"database unit {dbu_a} as written, {dbu_b} renamed")
    diff.on_cell_in_a_only = lambda cell: note(f"cell {cell.name} only as written")
    diff.on_cell_in_b_only = lambda cell: note(f"cell {cell.name} only renamed")
    diff.on_cell_name_differs = lambda cell_a, cell_b: note(f"cell {cell_a.name} renamed to {cell_b.name}")
    diff.on_layer_in_a_only = lambda layer: note(f"layer {layer} only as written")
    diff.on_layer_in_b_only = lambda layer: note(f"layer {layer} only renamed")
    diff.on_layer_name_differs = lambda layer_a, layer_b: note(f"layer {layer_a} named {layer_b}")
    diff.on_bbox_differs = lambda box_a, box_b: note(f"extent {box_a} as written, {box_b} renamed")
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only",
                lambda shape, properties, kind=kind: note(f"{kind} {shape} only as written"))
        setattr(diff, f"on_{kind}_in_b_only",
                lambda shape, properties, kind=kind: note(f"{kind} {shape} only renamed"))
    diff.on_instance_in_a_only = lambda instance, properties: note(f"instance {instance} only as written")
    diff.on_instance_in_b_only = lambda instance, properties: note(f"instance {instance} only renamed")

    # Only a verbose comparison calls the shape and instance handlers; it
    # prints nothing itself.
    equal = diff.compare(written, renamed, db.LayoutDiff.Verbose)
    if not equal and not found:
        found.append("the layouts differ, and the comparison named no difference")
    failures += found[:REPORTED]
    if len(found) > REPORTED:
        failures.append(f"{len(found)} differences in all")
    return failures, mapped, renamed.cells()


def main():
    arguments, names = parse_arguments()
    written, renamed = pathlib.Path(arguments.written), pathlib.Path(arguments.renamed)
    for path in (written, renamed):
        if not path.is_file():
            sys.exit(f"check_rename: FAIL missing {path}")
    mapping = ", ".join(f"{new} to {old}" for old, new in names.items())
    if renamed.suffix == ".gds":
        failures, mapped, cells = compare_gds(written, renamed, names)
        extent = f"{cells} cells"
    else:
        failures, mapped, lines = compare_text(written, renamed, names)
        extent = f"{lines} lines"
    print(f"check_rename: {renamed.name} against {written}, {extent}, {mapped} names mapped back ({mapping})")
    block = next(iter(names))
    if not mapped and not failures:
        failures.append(f"the renamed view does not name {names[block]}")
    for failure in failures:
        print(f"check_rename: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_rename: PASS {renamed.name} equals {written.name} but for the name {names[block]}")


if __name__ == "__main__":
    main()
