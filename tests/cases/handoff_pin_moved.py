#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_pin_moved.py
# LEF abstract with one pin a routing track over
# ------------------------------------------------------------------

import re
import sys
from decimal import Decimal

# M4 runs across and M5 up, both on a 48 nm pitch, so the pin steps
# across its own wire direction onto the next track.
STEP = {"M4": (Decimal(0), Decimal("0.048")), "M5": (Decimal("0.048"), Decimal(0))}

source, target, pin = sys.argv[1:4]
with open(source) as handle:
    lines = handle.readlines()

inside = False
layer = None
moved = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:2] == ["END", pin]:
        break
    elif inside and words[:1] == ["LAYER"]:
        layer = words[1]
    elif inside and words[:1] == ["RECT"] and moved is None:
        if layer not in STEP:
            sys.exit(f"handoff_pin_moved: {pin} is on {layer}, not on M4 or M5")
        step_x, step_y = STEP[layer]
        x1, y1, x2, y2 = (Decimal(value) for value in words[1:5])
        indent = re.match(r"\s*", line).group()
        lines[index] = f"{indent}RECT  {x1 + step_x} {y1 + step_y} {x2 + step_x} {y2 + step_y} ;\n"
        moved = (layer, step_x, step_y)

if moved is None:
    sys.exit(f"handoff_pin_moved: no rectangle of pin {pin} in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"handoff_pin_moved: {pin} on {moved[0]} moved by {moved[1]} um in x and {moved[2]} um in y")
