#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_gds.py
# Read-back check of the hand-off GDS
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", action="append", default=[], help="pattern of cells without layout")
    parser.add_argument("--report", required=True, help="cells for the chip to merge")
    return parser.parse_args()


def read_def(path):
    """Die box in um and the count of each placed macro or cell."""
    units = None
    die = None
    counts = collections.Counter()
    in_components = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    if units is None or die is None:
        sys.exit(f"check_gds: no units or die area in {path}")
    return [value / units for value in die], counts


def main():
    arguments = parse_arguments()
    failures = []

    die, def_counts = read_def(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check_gds: top cells {', '.join(tops)}")
    if tops != [arguments.top]:
        sys.exit(f"check_gds: FAIL top cells are {', '.join(tops)}, not {arguments.top} alone")
    top = layout.top_cell()

    # ------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------

    box = top.dbbox()
    print(f"check_gds: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um")
    grain = 0.5 * layout.dbu
    if box.left < die[0] - grain or box.bottom < die[1] - grain or box.right > die[2] + grain or box.top > die[3] + grain:
        failures.append("layout reaches outside the die")

    # ------------------------------------------------------------------
    # Placed cells: only the SRAM macros may be empty
    # ------------------------------------------------------------------

    empty = [re.compile(pattern) for pattern in arguments.empty]
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    merged = []
    for name in sorted(placed):
        cell = layout.cell(name)
        is_empty = cell.is_empty() or cell.is_ghost_cell()
        without_layout = any(pattern.fullmatch(name) for pattern in empty)
        if without_layout:
            merged.append(name)
            if not is_empty:
                failures.append(f"{name} has a layout of its own")
        elif is_empty:
            failures.append(f"{name} is empty, and only the SRAM macros may be")
        # via cells are the router's and have no component
        if name in def_counts and placed[name] != def_counts[name]:
            failures.append(f"{name} is placed {placed[name]} times, {def_counts[name]} in the DEF")
    for name, count in def_counts.items():
        if name not in placed:
            failures.append(f"{name} is placed {count} times in the DEF but not in the GDS")

    print(f"check_gds: {sum(placed.values())} instances of {len(placed)} cells")
    with open(arguments.report, "w") as report:
        report.write(f"{'cell':<20} {'instances':>9}\n")
        for name in merged:
            report.write(f"{name:<20} {placed[name]:>9}\n")
            print(f"check_gds: empty cell {name}, {placed[name]} instances, to be merged by the chip")
    if not merged:
        failures.append("no empty SRAM cell to merge")

    for failure in failures[:20]:
        print(f"check_gds: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_gds: PASS {arguments.gds}")


if __name__ == "__main__":
    main()
