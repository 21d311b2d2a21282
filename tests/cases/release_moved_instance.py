#!/usr/bin/env python3
# ------------------------------------------------------------------
# release_moved_instance.py
# DEF copy with one standard cell a site over
# ------------------------------------------------------------------

import re
import sys

ROW = re.compile(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;")
PLACED = re.compile(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)")

# the first logic cell, not a filler, tap or decap
LOGIC = re.compile(r"(?!FILLER|TAPCELL|DECAP)\S+_ASAP7_75t_\S+")

source, target = sys.argv[1:3]
site = None
moved = None
in_components = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if site is None:
            row = ROW.match(line)
            if row:
                site = int(row.group(1))
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and moved is None and site is not None:
            placed = PLACED.fullmatch(line)
            if placed and LOGIC.fullmatch(placed.group(3)):
                x = int(placed.group(4)) + site
                line = f"{placed.group(1)}{x} {placed.group(5)}{placed.group(6)}"
                moved = (placed.group(2), placed.group(3), site)
        writer.write(line)

if site is None:
    sys.exit(f"release_moved_instance: no ROW with a site step in {source}")
if moved is None:
    sys.exit(f"release_moved_instance: no placed logic cell in {source}")
print(f"release_moved_instance: {moved[0]} ({moved[1]}) moved {moved[2]} DEF units east, one site")
