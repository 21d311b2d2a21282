#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_shape_outside.py
# GDS copy with an M1 shape beyond the east edge of the die
# ------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(db.DBox(box.right + 1.0, 10.0, box.right + 2.0, 11.0))
layout.write(sys.argv[2])
