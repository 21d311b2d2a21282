#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_scale.py
# Pin table of a new outline in the released edge order
# ------------------------------------------------------------------
"""Each pin keeps its edge and its place in that edge's order. Its position
along the edge is scaled by the ratio of the edge lengths and snapped to
the pin layer's track, and pins that land closer than the released edge's
smallest spacing are pushed along the edge in order."""

import argparse
import re
import sys

TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
EDGE_TOLERANCE = 1.0


def read_table(path):
    rows = []
    pattern = re.compile(r"^\s*\{(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\}\s*$")
    inside = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("set frozen_pins {"):
            inside = True
            continue
        if not inside:
            continue
        if line.strip() == "}":
            return rows
        match = pattern.match(line)
        if not match:
            sys.exit(f"FAIL pin scale: {path}:{number}: unparsed line")
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (float(value) for value in match.groups()[2:])
        rows.append([name, layer, x, y, width, height])
    sys.exit(f"FAIL pin scale: {path} has no closed frozen_pins table")


def edge_of(x, y, width, height):
    if y < EDGE_TOLERANCE:
        return "south"
    if y > height - EDGE_TOLERANCE:
        return "north"
    if x < EDGE_TOLERANCE:
        return "west"
    if x > width - EDGE_TOLERANCE:
        return "east"
    sys.exit(f"FAIL pin scale: pin at ({x}, {y}) lies on no edge")


def snap(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="released pin table")
    parser.add_argument("--from-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--to-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_width, old_height = args.from_die
    new_width, new_height = args.to_die
    rows = read_table(args.table)
    edges = {}
    for row in rows:
        edges.setdefault(edge_of(row[2], row[3], old_width, old_height), []).append(row)

    for edge, pins in edges.items():
        along = 2 if edge in ("south", "north") else 3
        ratio = new_width / old_width if along == 2 else new_height / old_height
        length = new_width if along == 2 else new_height
        pins.sort(key=lambda row: row[along])
        spacing = min(b[along] - a[along] for a, b in zip(pins, pins[1:]))
        previous = None
        for row in pins:
            position = snap(row[along] * ratio)
            if previous is not None and position < previous + spacing - 1e-6:
                position = snap(previous + spacing)
            row[along] = position
            previous = position
            if edge == "east":
                row[2] = new_width - (old_width - row[2])
            elif edge == "north":
                row[3] = new_height - (old_height - row[3])
        if pins[-1][along] > length - EDGE_TOLERANCE:
            sys.exit(f"FAIL pin scale: the {edge} edge overflows its {length} um")
        print(f"pin scale: {edge:5} {len(pins):3d} pins from {pins[0][along]:.3f} to {pins[-1][along]:.3f} um, "
              f"spacing at least {spacing:.3f} um")

    with open(args.out, "w") as handle:
        handle.write("# ------------------------------------------------------------------\n")
        handle.write(f"# {args.out.split('/')[-1]}\n")
        handle.write("# Signal pins of the square outline, in released edge order\n")
        handle.write("# ------------------------------------------------------------------\n\n")
        handle.write(f"# Written by scripts/pin_scale.py from {args.table}, die {old_width:.3f} x {old_height:.3f} um\n")
        handle.write(f"# to {new_width:.3f} x {new_height:.3f} um.\n")
        handle.write("# Name, layer, centre x and y, width and height, in um.\n")
        handle.write("set frozen_pins {\n")
        for name, layer, x, y, width, height in rows:
            handle.write(f"  {{{name:<22} {layer} {x:9.4f} {y:9.4f} {width:.3f} {height:.3f}}}\n")
        handle.write("}\n")
    print(f"pin scale: {len(rows)} pins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
