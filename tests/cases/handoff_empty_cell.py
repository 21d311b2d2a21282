#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_empty_cell.py
# GDS copy with the inverter INVx1_ASAP7_75t_R emptied
# ------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("INVx1_ASAP7_75t_R")
if cell is None:
    sys.exit("handoff_empty_cell: no INVx1_ASAP7_75t_R in " + sys.argv[1])
cell.clear_shapes()
layout.write(sys.argv[2])
