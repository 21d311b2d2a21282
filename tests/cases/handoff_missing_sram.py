#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_missing_sram.py
# GDS copy with one peak bank instance removed
# ------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
bank = layout.cell("fakeram7_64x256")
if bank is None:
    sys.exit("handoff_missing_sram: no fakeram7_64x256 in " + sys.argv[1])
for instance in layout.top_cell().each_inst():
    if instance.cell_index == bank.cell_index():
        instance.delete()
        break
layout.write(sys.argv[2])
