#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py
# Spare cell groups by region in the routed layout
# ------------------------------------------------------------------

import argparse
import math
import re
import sys

import layout_reader
from layout_reader import CheckError


# share of the placed cells, tie cells included, in percent
SHARE_LOW_PCT  = 1.0
SHARE_HIGH_PCT = 2.0

# The flow gives every region at least two groups, and its flop is left
# free for the tree builder and repair, which may resize it.
MIN_GROUPS = 2

REPORT_ROW   = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)$")
REPORT_TOTAL = re.compile(r"^spare cells (\d+), tie cells (\d+)$")
REPORT_HEAD  = ["region", "registers", "groups", "spacing", "(um)"]


class Items:
    def __init__(self):
        self.failed = []
        self.count = 0

    def report(self, name, good, text):
        self.count += 1
        print(f"  [{'pass' if good else 'fail'}] {name}: {text}")
        if not good:
            self.failed.append(name)


# ------------------------------------------------------------------
# Settings and report
# ------------------------------------------------------------------

def braced(text, start):
    # the braced word that opens at start, and the index after it
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end], end + 1
    raise CheckError("unbalanced braces in a spare setting")


def tcl_words(text):
    # words of a Tcl list, a braced word kept whole
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            word, index = braced(text, index)
            words.append(word)
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_setting(text, path, name):
    found = list(re.finditer(r"^\s*set\s+" + name + r"\s+", text, re.M))
    if len(found) != 1:
        raise CheckError(f"{path} sets {name} {len(found)} times (expected once)")
    start = found[0].end()
    if text[start] == "{":
        return braced(text, start)[0]
    return text[start:].split(None, 1)[0]


def read_settings(path):
    with layout_reader.open_text(path) as handle:
        text = handle.read()
    group_words = tcl_words(tcl_setting(text, path, "spare_group"))
    region_words = tcl_words(tcl_setting(text, path, "spare_regions"))
    tie = tcl_setting(text, path, "spare_tie")
    if not group_words or len(group_words) % 2:
        raise CheckError(f"spare_group of {path} is not pairs of master and count")
    if not region_words or len(region_words) % 3:
        raise CheckError(f"spare_regions of {path} is not triples of region, expression and registers")
    try:
        group = [(group_words[i], int(group_words[i + 1])) for i in range(0, len(group_words), 2)]
        regions = [(region_words[i], re.compile(region_words[i + 1]), int(region_words[i + 2]))
                   for i in range(0, len(region_words), 3)]
    except (ValueError, re.error) as error:
        raise CheckError(f"unparsed spare setting in {path}: {error}")
    return group, tie, regions


def read_report(path):
    with layout_reader.open_text(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[0].split() != REPORT_HEAD:
        raise CheckError(f"{path} has no spare region table header")
    rows = {}
    totals = None
    for number, line in enumerate(lines[1:], 2):
        row = REPORT_ROW.match(line)
        total = REPORT_TOTAL.match(line)
        if row and totals is None:
            rows[row.group(1)] = (int(row.group(2)), int(row.group(3)), float(row.group(4)))
        elif total and totals is None:
            totals = (int(total.group(1)), int(total.group(2)))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if totals is None:
        raise CheckError(f"{path} has no line of spare and tie cell totals")
    return rows, totals


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="the flow's spares report")
    parser.add_argument("--settings", required=True, help="layout settings with the spare tables")
    args = parser.parse_args()

    group, tie, regions = read_settings(args.settings)
    rows, totals = read_report(args.report)
    lef, design = layout_reader.read_layout(args.def_path, args.lef, connectivity=False)
    cells_per_group = sum(count for _, count in group)

    # registers by region in the routed DEF, as the flow counts them
    registers = {name: 0 for name, _, _ in regions}
    for cell_name, cell in design.cells.items():
        master = cell["master"]
        if "DFF" in master or master.startswith("SDF"):
            for name, pattern, _ in regions:
                if pattern.search(cell_name):
                    registers[name] += 1

    # spare cells by region and group
    spares = {}
    spare_name = re.compile(r"^spare_(\w+?)_(\d+)_(tie|\w+_\d+)$")
    for cell_name, cell in design.cells.items():
        match = spare_name.match(cell_name)
        if match:
            spares.setdefault(match.group(1), {}).setdefault(int(match.group(2)), {})[match.group(3)] = cell["master"]

    print(f"{'region':<10} {'registers':>9} {'DEF registers':>13} {'per group':>9} {'groups':>6} {'expected':>8} "
          f"{'DEF groups':>10} {'spacing (um)':>12}")
    count_problems = []
    register_problems = []
    for name, _, per_group in regions:
        in_report, groups, spacing = rows.get(name, (None, None, None))
        expected = max(MIN_GROUPS, math.ceil(in_report / per_group)) if in_report is not None else None
        found = len(spares.get(name, {}))
        print(f"{name:<10} {in_report if in_report is not None else '-':>9} {registers[name]:>13} {per_group:>9} "
              f"{groups if groups is not None else '-':>6} {expected if expected is not None else '-':>8} "
              f"{found:>10} {spacing if spacing is not None else '-':>12}")
        if in_report is None:
            count_problems.append(f"{name} is not in the report")
            continue
        if groups != expected:
            count_problems.append(f"{name} has {groups} groups for {in_report} registers (expected {expected})")
        if in_report != registers[name]:
            register_problems.append(f"{name} has {in_report} registers in the report, {registers[name]} in the DEF")
    unknown = sorted(set(rows) - {name for name, _, _ in regions})
    if unknown:
        count_problems.append("regions not in the settings: " + ", ".join(unknown))
    unknown = sorted(set(spares) - {name for name, _, _ in regions})
    if unknown:
        count_problems.append("spare cells of regions not in the settings: " + ", ".join(unknown))

    items = Items()
    planned = sum(groups for _, groups, _ in rows.values())
    items.report("groups by region", not count_problems,
                 "; ".join(count_problems) or f"{len(rows)} regions, {planned} groups, one for each "
                 f"region's registers per group or part of it, at least {MIN_GROUPS}")
    items.report("registers by region", not register_problems,
                 "; ".join(register_problems) or "the routed DEF holds the report's registers in every region")

    # every group whole, with its gates as placed and its flop a scan flop
    problems = []
    spare_cells = 0
    tie_cells = 0
    for name, _, _ in regions:
        groups = rows.get(name, (0, 0, 0))[1]
        found = spares.get(name, {})
        if sorted(found) != list(range(groups)):
            problems.append(f"{name} has groups {sorted(found)} in the DEF (expected 0 to {groups - 1})")
        for index, cells in sorted(found.items()):
            prefix = f"spare_{name}_{index:02d}"
            expected = {"tie": tie}
            for master, count in group:
                kind = re.sub(r"_ASAP7.*$", "", master)
                for number in range(count):
                    expected[f"{kind}_{number}"] = master
            for key, master in sorted(expected.items()):
                placed = cells.get(key)
                if placed is None:
                    problems.append(f"{prefix} lacks {prefix}_{key}")
                elif layout_reader.FLOP_MASTER.match(master):
                    if not (layout_reader.FLOP_MASTER.match(placed) and "SI" in lef.master(placed)["pins"]):
                        problems.append(f"{prefix}_{key} is {placed}, no scan flop")
                elif placed != master:
                    problems.append(f"{prefix}_{key} is {placed} (expected {master})")
            extra = sorted(set(cells) - set(expected))
            if extra:
                problems.append(f"{prefix} has cells beyond its group, such as {prefix}_{extra[0]}")
            tie_cells += 1 if "tie" in cells else 0
            spare_cells += len([key for key in cells if key != "tie"])
    if totals != (spare_cells, tie_cells):
        problems.append(f"the report gives {totals[0]} spare and {totals[1]} tie cells, the DEF holds "
                        f"{spare_cells} and {tie_cells}")
    if len(problems) > 8:
        problems = problems[:8] + [f"and {len(problems) - 8} more"]
    items.report("group contents", not problems,
                 "; ".join(problems) or f"{tie_cells} groups of {cells_per_group} cells and a tie cell")

    # share of the placed cells
    placed = sum(1 for cell in design.cells.values() if lef.is_standard(cell["master"]))
    if placed == 0:
        raise CheckError("the DEF holds no standard cell")
    share = 100.0 * (spare_cells + tie_cells) / placed
    items.report("share of placed cells", SHARE_LOW_PCT <= share <= SHARE_HIGH_PCT,
                 f"{spare_cells + tie_cells} of {placed} cells, {share:.2f}% "
                 f"({SHARE_LOW_PCT:.0f}% to {SHARE_HIGH_PCT:.0f}%)")

    if items.failed:
        print(f"FAIL spares: {len(items.failed)} of {items.count} items ({', '.join(items.failed)})")
        return 1
    print(f"PASS spares: {items.count} items")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spares cannot be checked: {error}")
        sys.exit(2)
