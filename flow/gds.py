#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py
# Routed DEF merged with the cell layouts into GDS
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with every cell left empty, so that the layouts below fill them
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    placed = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts, each filling the empty cell of its name
    for path in arguments.gds:
        layout.read(path)

    # A placed cell that is still empty is a fault unless it is named as empty.
    empty = [re.compile(pattern) for pattern in arguments.empty]
    missing = []
    kept_empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not cell.is_empty() and not cell.is_ghost_cell():
            continue
        if any(pattern.fullmatch(name) for pattern in empty):
            cell.ghost_cell = False
            kept_empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")

    # library cells that the design does not place
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(unused)

    layout.write(arguments.out)
    print(f"gds: {arguments.out} with {len(placed)} placed cells, "
          f"{len(kept_empty)} without layout ({', '.join(kept_empty) or 'none'})")


if __name__ == "__main__":
    main()
