#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_utilization.py
# Starting utilization of the scan-swapped floorplan
# ------------------------------------------------------------------

import argparse
import sys

import layout_reader


# ------------------------------------------------------------------
# Target
# ------------------------------------------------------------------

# The specification asks for 54%; the window of one point either side is the
# project's own tolerance, because the outline is sized in whole rows and sites.
TARGET_PCT = 54.0
LOW_PCT    = 53.0
HIGH_PCT   = 55.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    lef, design = layout_reader.read_layout(args.def_path, args.lef, connectivity=False)

    # cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    scan_cells = 0
    for cell in design.cells.values():
        master = cell["master"]
        if lef.is_block(master):
            macro_area += lef.area(master)
            macros += 1
        elif lef.is_standard(master):
            cell_area += lef.area(master)
            cells += 1
            if layout_reader.FLOP_MASTER.match(master) and "SI" in lef.master(master)["pins"]:
                scan_cells += 1
    if cells == 0:
        raise layout_reader.CheckError("the DEF holds no standard cell")
    if scan_cells == 0:
        raise layout_reader.CheckError("the DEF holds no scan flop, so it was written before scan replacement")

    # core area
    x1, y1, x2, y2 = design.core()
    core_area = (x2 - x1) * (y2 - y1) / design.units ** 2
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"cells {cells} ({scan_cells} scan flops) {cell_area:.1f} um2, "
          f"macros {macros} {macro_area:.1f} um2, core {core_area:.1f} um2")
    verdict = "PASS" if LOW_PCT <= utilization <= HIGH_PCT else "FAIL"
    print(f"{verdict} utilization {utilization:.2f}% (target {TARGET_PCT:.0f}%, "
          f"window {LOW_PCT:.1f} to {HIGH_PCT:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout_reader.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL utilization cannot be measured: {error}")
        sys.exit(2)
