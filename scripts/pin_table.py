#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Signal pin table of a block's LEF for the floorplan
# ------------------------------------------------------------------

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    pins = []
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"name": words[1], "use": None, "layer": None, "rects": []}
        elif current is None:
            continue
        elif words[0] == "USE":
            current["use"] = words[1]
        elif words[0] == "LAYER":
            current["layer"] = words[1]
        elif words[0] == "RECT":
            try:
                current["rects"].append([float(value) for value in words[1:5]])
            except ValueError:
                raise LefError(f"{path}:{number}: unparsed RECT")
        elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
            pins.append(current)
            current = None
    if current is not None:
        raise LefError(f"{path}: pin {current['name']} has no END")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--source", required=True, help="where the LEF came from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = [pin for pin in read_pins(args.lef) if pin["use"] == "SIGNAL"]
    if not pins:
        raise LefError(f"{args.lef} has no signal pin")
    rows = []
    for pin in pins:
        if pin["layer"] is None or len(pin["rects"]) != 1:
            raise LefError(f"pin {pin['name']} has {len(pin['rects'])} shapes, expected one")
        x0, y0, x1, y1 = pin["rects"][0]
        rows.append((pin["name"], pin["layer"], (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))

    with open(args.out, "w") as handle:
        handle.write("# ------------------------------------------------------------------\n")
        handle.write("# pins.tcl\n")
        handle.write("# Signal pins of the frozen outline, in LEF order\n")
        handle.write("# ------------------------------------------------------------------\n\n")
        handle.write(f"# Written by scripts/pin_table.py from {args.source}.\n")
        handle.write("# Name, layer, centre x and y, width and height, in um.\n")
        handle.write("set frozen_pins {\n")
        for name, layer, x, y, width, height in rows:
            handle.write(f"  {{{name:<22} {layer} {x:9.4f} {y:9.4f} {width:.3f} {height:.3f}}}\n")
        handle.write("}\n")
    print(f"pin table: {len(rows)} signal pins from {args.lef} in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LefError as error:
        print(f"FAIL pin table: {error}")
        sys.exit(1)
