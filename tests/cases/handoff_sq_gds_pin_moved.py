#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_sq_gds_pin_moved.py
# GDS copy with one pin a routing track over
# ------------------------------------------------------------------

import sys

import klayout.db as db

# pin shapes on datatype 251 and their labels on datatype 2
PIN_PURPOSE = 251
LABEL_PURPOSE = 2
STEP_UM = 0.048

source, target, pin = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
step = db.Trans(int(round(STEP_UM / layout.dbu)), 0)

moved = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in list(top.shapes(index).each()):
        if info.datatype == PIN_PURPOSE and shape.is_box() and shape.property(1) == pin:
            shape.transform(step)
            moved.append(f"shape on {info}")
        elif info.datatype == LABEL_PURPOSE and shape.is_text() and shape.text_string == pin:
            shape.transform(step)
            moved.append(f"label on {info}")
if not moved:
    sys.exit(f"handoff_sq_gds_pin_moved: no shape of pin {pin} in {source}")
layout.write(target)
print(f"handoff_sq_gds_pin_moved: {pin} moved by {STEP_UM} um in x: {', '.join(moved)}")
