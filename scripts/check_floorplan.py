#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan, routing layer and scan chain targets
# ------------------------------------------------------------------

import argparse
import fractions
import re
import sys

import layout_reader
from layout_reader import CheckError, ORIENT_NAMES


# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

ASPECT_TOL      = 0.01
TOP_LAYER       = "M7"
CORE_CHAINS     = 16
APB_CHAIN       = 16
CORE_CLOCK      = "clk_core"
APB_CLOCK       = "clk_apb"

# Expected macros: count, orientation and arrangement
MACROS = {
    "fakeram7_64x256": {"count": 6, "orient": "MY", "columns": 3},
    "fakeram7_128x64": {"count": 1, "orient": "R0", "quadrant": "north-east"},
}

# Bank arrangements of the floorplan's settings
ARRANGEMENTS = ["three_columns_north", "two_columns_west"]
BANK_MASTER = "fakeram7_64x256"
SLOPES = "ABC"

# Pin sides, first match wins
PIN_SIDES = [
    ("s_axis_*",  "west"),
    ("m_axis_*",  "east"),
    ("apb_*",     "south"),
    ("clk_*",     "south"),
    ("rst_*",     "south"),
    ("scan_*",    "south"),
    ("test_mode", "south"),
]

# West edge order, north to south
INGRESS_ORDER = ["s_axis_a_*", "s_axis_b_*", "s_axis_c_*"]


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
# Outline
# ------------------------------------------------------------------

def check_outline(items, design, expected):
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    error = abs(aspect / expected - 1.0)
    ratio = fractions.Fraction(expected).limit_denominator(10)
    items.report("outline", error <= ASPECT_TOL,
                 f"{(x2 - x1) / design.units:.3f} x {(y2 - y1) / design.units:.3f} um, "
                 f"aspect {aspect:.4f} ({100 * error:.2f}% from {ratio.numerator}:{ratio.denominator}, limit 1%)")


# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def strictly_inside(point, rect):
    return rect[0] < point[0] < rect[2] and rect[1] < point[1] < rect[3]


def keep_out(design, name, footprint, width_x, width_y, core, macro_rects):
    # sample a ring just outside the macro; each point must be unusable for cells
    cell = design.cells[name]
    halo = cell["halo"]
    if halo and min(halo[0], halo[2]) >= width_x and min(halo[1], halo[3]) >= width_y:
        return True, "halo"
    rows_by_y = design.rows
    hard = [b[:4] for b in design.blockages if b[4] == "hard"]
    step = max(design.units // 2, 1)
    forms = set()
    x1, y1, x2, y2 = footprint
    samples = []
    for fraction in (0.5, 1.0):
        offset_x = max(int(width_x * fraction) - 1, 0)
        offset_y = max(int(width_y * fraction) - 1, 0)
        for x in range(x1 - offset_x, x2 + offset_x + 1, step):
            samples.append((x, y1 - offset_y))
            samples.append((x, y2 + offset_y))
        for y in range(y1 - offset_y, y2 + offset_y + 1, step):
            samples.append((x1 - offset_x, y))
            samples.append((x2 + offset_x, y))
    for point in samples:
        if not strictly_inside(point, core):
            continue
        if any(inside(point, rect) for rect in macro_rects):
            continue
        if halo and inside(point, (x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3])):
            forms.add("halo")
            continue
        if any(inside(point, rect) for rect in hard):
            forms.add("placement blockage")
            continue
        if not any(row[0] <= point[0] < row[2] and row[1] <= point[1] < row[3] for row in rows_by_y):
            forms.add("cut rows")
            continue
        return False, f"open at ({point[0] / design.units:.2f}, {point[1] / design.units:.2f})"
    return True, " and ".join(sorted(forms)) or "core edge"


def check_macros(items, design, lef, halo_x_um, halo_y_um, arrangement):
    core = design.core()
    units = design.units
    grid = lef.grid_um * units
    if abs(grid - round(grid)) > 1e-9:
        raise CheckError(f"manufacturing grid {lef.grid_um} um is not a whole number of DEF units")
    grid = int(round(grid))
    macros = {name: cell for name, cell in design.cells.items() if lef.is_block(cell["master"])}
    rects = {name: layout_reader.footprint(cell, lef, units) for name, cell in macros.items()
             if cell["x"] is not None}

    # count and orientation
    problems = []
    for master, expected in MACROS.items():
        found = sorted(name for name, cell in macros.items() if cell["master"] == master)
        if len(found) != expected["count"]:
            problems.append(f"{len(found)} {master} (expected {expected['count']})")
        for name in found:
            orient = ORIENT_NAMES.get(macros[name]["orient"], "unplaced")
            if orient != expected["orient"]:
                problems.append(f"{name} is {orient} (expected {expected['orient']})")
    unknown = sorted({cell["master"] for cell in macros.values()} - set(MACROS))
    if unknown:
        problems.append("unexpected macros " + ", ".join(unknown))
    table = ", ".join(f"{expected['count']} {master} {expected['orient']}" for master, expected in MACROS.items())
    items.report("macro count and orientation", not problems, "; ".join(problems) or table)

    # arrangement
    problems = []
    text = []
    for master, expected in MACROS.items():
        placed = [name for name in rects if macros[name]["master"] == master]
        if master == BANK_MASTER and arrangement == "two_columns_west" and placed:
            text.append(two_columns_west(placed, rects, core, units, problems))
        elif "columns" in expected and placed:
            columns = {}
            for name in placed:
                columns.setdefault(rects[name][0], []).append(name)
            sizes = sorted(len(v) for v in columns.values())
            text.append(f"{master} in {len(columns)} columns of {sizes}")
            if len(columns) != expected["columns"] or len(set(sizes)) != 1:
                problems.append(f"{master} in {len(columns)} columns {sizes} (expected {expected['columns']} equal columns)")
        if "quadrant" in expected:
            middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
            for name in placed:
                x1, y1, x2, y2 = rects[name]
                centre = ((x1 + x2) / 2, (y1 + y2) / 2)
                if not (centre[0] > middle[0] and centre[1] > middle[1]):
                    problems.append(f"{name} is not in the north-east quadrant")
            text.append(f"{master} north-east")
    items.report("macro arrangement", not problems, "; ".join(problems) or ", ".join(text))

    # grid, core and placement status
    problems = []
    for name, cell in sorted(macros.items()):
        if name not in rects:
            problems.append(f"{name} is unplaced")
            continue
        if cell["status"] != "FIXED":
            problems.append(f"{name} is {cell['status']}, not FIXED")
        if cell["x"] % grid or cell["y"] % grid:
            problems.append(f"{name} at ({cell['x'] / units}, {cell['y'] / units}) is off the {lef.grid_um} um grid")
        x1, y1, x2, y2 = rects[name]
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            problems.append(f"{name} reaches outside the core")
    items.report("macro grid and core", not problems,
                 "; ".join(problems) or f"{len(macros)} macros FIXED on the {lef.grid_um} um grid inside the core")

    # keep-outs
    problems = []
    forms = set()
    width_x = int(round(halo_x_um * units))
    width_y = int(round(halo_y_um * units))
    for name in sorted(rects):
        others = [r for n, r in rects.items() if n != name]
        good, form = keep_out(design, name, rects[name], width_x, width_y, core, others)
        if good:
            forms.add(form)
        else:
            problems.append(f"{name} keep-out {form}")
    items.report("macro keep-outs", not problems,
                 "; ".join(problems) or f"every macro keeps {halo_x_um} um east and west, {halo_y_um} um "
                 f"north and south clear ({', '.join(sorted(forms))})")


def bank_slot(name):
    # slope and bank from the generate indices of the bank wrapper
    slope = re.search(r"slope\[([0-2])\]", name)
    bank = re.search(r"bank\[([01])\]", name)
    if not slope or not bank:
        raise CheckError(f"no slope and bank index in the name of {name}")
    return int(slope.group(1)), int(bank.group(1))


def two_columns_west(placed, rects, core, units, problems):
    # Two columns of three in the west half of the core: bank 0 of each
    # slope in the west column, bank 1 in the east one, one row a slope
    # with A to the north. Returns the summary; appends what is wrong.
    slots = {bank_slot(name): name for name in placed}
    columns = {}
    for name in placed:
        columns.setdefault(rects[name][0], []).append(name)
    sizes = sorted(len(v) for v in columns.values())
    if len(columns) != 2 or sizes != [3, 3]:
        problems.append(f"{BANK_MASTER} in {len(columns)} columns {sizes} (expected 2 columns of 3)")
    column_x = {}
    for bank in (0, 1):
        xs = [rects[slots[(slope, bank)]][0] for slope in range(3) if (slope, bank) in slots]
        if len(xs) != 3:
            problems.append(f"{3 - len(xs)} of the three bank {bank} macros are missing or unplaced")
            continue
        column_x[bank] = max(set(xs), key=xs.count)
        for slope in range(3):
            name = slots[(slope, bank)]
            if rects[name][0] != column_x[bank]:
                problems.append(f"{name} is out of its column (x {rects[name][0] / units:.3f} um, "
                                f"bank {bank} column at {column_x[bank] / units:.3f} um)")
    if len(column_x) == 2 and column_x[0] >= column_x[1]:
        problems.append("the bank 0 column is not west of the bank 1 column")
    middle_x = (core[0] + core[2]) / 2
    for name in sorted(placed):
        x1, _, x2, _ = rects[name]
        if (x1 + x2) / 2 >= middle_x:
            problems.append(f"{name} is not in the west half of the core")
    rows = []
    for slope in range(3):
        ys = {rects[slots[(slope, bank)]][1] for bank in (0, 1) if (slope, bank) in slots}
        if len(ys) != 1:
            problems.append(f"the slope {SLOPES[slope]} banks are not in one row")
        rows.append(max(ys) if ys else None)
    if None not in rows and not rows[0] > rows[1] > rows[2]:
        problems.append("the rows are not A, B, C from north to south")
    return f"{BANK_MASTER} in 2 columns of 3 along the west edge, bank 0 west, rows A, B, C from north"


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def pin_sides(design, port):
    x1, y1, x2, y2 = design.die
    rects = port["rects"] or ([port["placed"] * 2] if port["placed"] else [])
    sides = set()
    for rx1, ry1, rx2, ry2 in rects:
        if rx1 <= x1:
            sides.add("west")
        if rx2 >= x2:
            sides.add("east")
        if ry1 <= y1:
            sides.add("south")
        if ry2 >= y2:
            sides.add("north")
    return sides


def check_pins(items, design):
    problems = []
    counts = {}
    spans = {}
    for name, port in sorted(design.ports.items()):
        if port["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if layout_reader.matches(name, [pattern])), None)
        if side is None:
            problems.append(f"{name} has no side in the table")
            continue
        if not port["placed"]:
            problems.append(f"{name} is unplaced")
            continue
        found = pin_sides(design, port)
        if side not in found:
            problems.append(f"{name} on {'/'.join(sorted(found)) or 'no edge'} (expected {side})")
        counts[side] = counts.get(side, 0) + 1
        for group in INGRESS_ORDER:
            if layout_reader.matches(name, [group]):
                ys = [r[1] for r in port["rects"]] + [r[3] for r in port["rects"]] or [port["placed"][1]]
                low, high = spans.get(group, (None, None))
                spans[group] = (min(ys) if low is None else min(low, min(ys)),
                                max(ys) if high is None else max(high, max(ys)))
    for upper, lower in zip(INGRESS_ORDER, INGRESS_ORDER[1:]):
        if upper not in spans or lower not in spans:
            problems.append(f"no {upper if upper not in spans else lower} pins")
        elif spans[upper][0] <= spans[lower][1]:
            problems.append(f"{upper} pins are not all north of {lower}")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    if len(problems) > 8:
        problems = problems[:8] + [f"and {len(problems) - 8} more"]
    items.report("pin sides", not problems and bool(counts),
                 "; ".join(problems) or f"{summary}; ingress A north of B north of C")


# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

SETTING_PATTERNS = [
    re.compile(r"MAX_ROUTING_LAYER\s*\??[:=]?\s*\)?\s*\"?(M\d+)"),
    re.compile(r"set_routing_layers\b[^\n]*-signal\s+\"?\{?\s*\w+\s*-\s*(M\d+)"),
    re.compile(r"^\s*set\s+\w*signal_layers\s+\"?\w+\s*-\s*(M\d+)"),
]


def check_layers(items, design, lef, settings, need_routing):
    order = [layer for layer in lef.layers if lef.layer_type.get(layer) == "ROUTING"]
    if TOP_LAYER not in order:
        raise CheckError(f"layer {TOP_LAYER} is not in the technology LEF")
    allowed = set(order[:order.index(TOP_LAYER) + 1])
    cuts_allowed = {layer for layer in lef.layers if lef.layer_type.get(layer) == "CUT"
                    and lef.layers.index(layer) < lef.layers.index(TOP_LAYER)}
    allowed_any = allowed | cuts_allowed

    # flow settings
    found = []
    for path in settings:
        with layout_reader.open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("#"):
                    continue
                for pattern in SETTING_PATTERNS:
                    for match in pattern.finditer(line):
                        found.append((path, number, match.group(1)))
    wrong = [f"{p}:{n} sets {v}" for p, n, v in found if v != TOP_LAYER]
    good = bool(found) and not wrong
    text = "; ".join(wrong) if wrong else (
        f"{len(found)} setting(s) name {TOP_LAYER}" if found else "no maximum routing layer found in " + ", ".join(settings))
    items.report("routing layer setting", good, text)

    # routed wires and pins
    vias = dict(lef.vias)
    vias.update(design.vias)
    above = []
    unknown = set()
    for net, layers in design.net_layers.items():
        used = set(layers)
        for via in design.net_vias.get(net, ()):
            if via not in vias:
                unknown.add(via)
            used |= vias.get(via, set())
        if used - allowed_any:
            above.append(f"{net} on {','.join(sorted(used - allowed_any))}")
    for name, port in design.ports.items():
        if port["use"] not in ("POWER", "GROUND") and set(port["layers"]) - allowed:
            above.append(f"pin {name} on {','.join(sorted(set(port['layers']) - allowed))}")
    if unknown:
        above.append("unknown vias " + ", ".join(sorted(unknown)[:5]))
    if not design.routed:
        items.report("signal routing", not need_routing,
                     "the DEF holds no signal routing" + (" but routing was required" if need_routing else
                                                          ", so only pins were checked"))
        if above:
            items.report("signal pins", False, "; ".join(above[:8]))
        return
    items.report("signal routing", not above,
                 "; ".join(above[:8]) or f"{len(design.net_layers)} nets, none above {TOP_LAYER}")


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def check_chains(items, design, lef, sync_patterns):
    graph = layout_reader.Graph(design, lef)
    chains = {}
    problems = []
    ports_out = {name for name in design.ports if name.startswith("scan_out[")}
    count = len([name for name in design.ports if name.startswith("scan_in[")])
    if count != CORE_CHAINS + 1:
        problems.append(f"{count} scan_in ports (expected {CORE_CHAINS + 1})")
    for index in range(count):
        try:
            members, port_out, _ = layout_reader.trace_chain(graph, f"scan_in[{index}]", ports_out)
        except CheckError as error:
            problems.append(str(error))
            continue
        if port_out != f"scan_out[{index}]":
            problems.append(f"scan_in[{index}] ends at {port_out}")
        chains[index] = members

    # balance
    core = [len(chains[i]) for i in range(CORE_CHAINS) if i in chains]
    if core and max(core) - min(core) > 1:
        problems.append(f"core chains range {min(core)} to {max(core)} flops")
    if APB_CHAIN in chains and not chains[APB_CHAIN]:
        problems.append("APB chain is empty")

    # membership
    placed = [cell for members in chains.values() for cell in members]
    flops = set(layout_reader.scan_flops(design, lef))
    repeated = len(placed) - len(set(placed))
    missing = flops - set(placed)
    if repeated:
        problems.append(f"{repeated} flops in more than one chain")
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    synchronizers = [name for name in design.cells if layout_reader.matches(name, sync_patterns)
                     and (layout_reader.FLOP_MASTER.match(design.cells[name]["master"]))]
    if not synchronizers:
        problems.append("the synchronizer patterns match no flop: " + " ".join(sync_patterns))
    scanned = sorted(set(synchronizers) & set(placed))
    if scanned:
        problems.append(f"{len(scanned)} synchronizer flops in chains, such as {scanned[0]}")

    # clock domains
    for index, members in chains.items():
        expected = APB_CLOCK if index == APB_CHAIN else CORE_CLOCK
        wrong = []
        for cell in members:
            clock_net = design.cells[cell]["pins"].get("CLK")
            source, _ = graph.source(clock_net) if clock_net else (None, [])
            if source != expected:
                wrong.append(f"{cell} from {source or 'unknown'}")
        if wrong:
            problems.append(f"chain {index} has {len(wrong)} flops not on {expected}, such as {wrong[0]}")

    lengths = " ".join(str(len(chains.get(i, []))) for i in range(count))
    if len(problems) > 8:
        problems = problems[:8] + [f"and {len(problems) - 8} more"]
    items.report("scan chains", not problems,
                 "; ".join(problems) or f"{len(chains)} chains, {len(placed)} flops, lengths {lengths}; "
                 f"{len(synchronizers)} synchronizer flops outside")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--sync-pattern", action="append", required=True)
    parser.add_argument("--halo-x-um", type=float, required=True)
    parser.add_argument("--halo-y-um", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--arrangement", choices=ARRANGEMENTS, required=True)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    lef, design = layout_reader.read_layout(args.def_path, args.lef, connectivity=True, routing=True)
    items = Items()
    check_outline(items, design, args.aspect)
    check_macros(items, design, lef, args.halo_x_um, args.halo_y_um, args.arrangement)
    check_pins(items, design)
    check_layers(items, design, lef, args.settings, args.routed)
    check_chains(items, design, lef, args.sync_pattern)

    if items.failed:
        print(f"FAIL floorplan and scan targets: {len(items.failed)} of {items.count} items "
              f"({', '.join(items.failed)})")
        return 1
    print(f"PASS floorplan and scan targets: {items.count} items")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL floorplan and scan targets cannot be checked: {error}")
        sys.exit(2)
