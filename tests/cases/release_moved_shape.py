#!/usr/bin/env python3
# ------------------------------------------------------------------
# release_moved_shape.py
# GDS copy with one M2 wire of the top cell moved
# ------------------------------------------------------------------

import sys

import klayout.db as db

# One database unit, the smallest move that the file can hold. The wire
# moves across its length: its ends lie under via enclosures and the
# wires that continue it, which would hide a move along it.
STEP = 1

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal2 = layout.find_layer(20, 0)
if metal2 is None:
    sys.exit(f"release_moved_shape: no M2 (20/0) in {source}")

# a wire from the middle of the list
shapes = [shape for shape in top.shapes(metal2).each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
if not shapes:
    sys.exit(f"release_moved_shape: no M2 shape in the top cell of {source}")
shape = shapes[len(shapes) // 2]
before = shape.dbbox()
across = "north" if before.width() > before.height() else "east"
shape.transform(db.Trans(0, STEP) if across == "north" else db.Trans(STEP, 0))
layout.write(target)
print(f"release_moved_shape: M2 shape at {before} moved {STEP * layout.dbu} um {across}")
