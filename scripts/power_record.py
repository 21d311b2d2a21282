#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_record.py
# Power record of a sign-off run by part and unit
# ------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict


# Specification, section 12: sign-off adds these estimates to the macros' Liberty power.
MACRO_ESTIMATE_MW = {"fakeram7_64x256": 3.5, "fakeram7_128x64": 2.0}
RECONCILE_MW = 0.01
WASTE_LIMIT_MW = 0.2

UNIT_RULES = [
    (r"g_slope\[\d+\]\.g_bank\[\d+\]\.u_bank\.", "sram_bank"),
    (r"g_slope\[\d+\]\.u_ingress\.", "ingress"),
    (r"u_apb_regs\.u_(ack|status)_sync\.", "synchronizers"),
    (r"u_config_sync\.u_request_sync\.", "synchronizers"),
    (r"u_(core|apb)_reset\.", "synchronizers"),
    (r"u_apb_regs\.", "apb_regs"),
    (r"u_config_sync\.", "config_sync"),
    (r"u_frame_ctrl\.", "frame_ctrl"),
    (r"u_loader\.", "pixel_loader"),
    (r"u_broadcast\.", "broadcast"),
    (r"g_lane\[(\d+)\]\.u_lane\.", "lane"),
    (r"u_best_two\.", "best_two"),
    (r"u_target_solver\.", "target_solver"),
    (r"u_egress\.", "egress"),
]
UNIT_ORDER = ["ingress", "sram_bank", "frame_ctrl", "pixel_loader", "broadcast", "lane", "best_two",
              "target_solver", "egress", "apb_regs", "config_sync", "synchronizers"]

CLOCK_TREE = re.compile(r"(clkbuf_|sram_clock|sram_tap)")
HOLD_BUFFER = re.compile(r"hold\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|remap|load_slew|split|wire|max_length|max_cap)\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
SCAN_BUFFER = re.compile(r"scan_en_buffer_\d+_\d+$")
SCAN_PINS = {"SI", "SE"}

BANK_NAMES = {"g_slope[0].g_bank[0]": "bank A0", "g_slope[0].g_bank[1]": "bank A1",
              "g_slope[1].g_bank[0]": "bank B0", "g_slope[1].g_bank[1]": "bank B1",
              "g_slope[2].g_bank[0]": "bank C0", "g_slope[2].g_bank[1]": "bank C1"}

# lane stages in pipeline order: label, active bit, pairing bit, register pattern
STAGES = [
    ("sequence", "u_broadcast.g_lane[*].active_q", None,
     r"u_broadcast\.g_lane\[\*\]\.(active|first|last|t|in_range|select|upper)_q$"),
    ("A select", "u_broadcast.g_lane[*].active_1_q", "u_broadcast.g_lane[*].pair_1_q",
     r"u_broadcast\.g_lane\[\*\]\.\w+_1_q$"),
    ("A term", "u_broadcast.g_lane[*].active_2_q", "u_broadcast.g_lane[*].pair_2_q",
     r"u_broadcast\.g_lane\[\*\]\.\w+_2_q$"),
    ("multiply", "g_lane[*].u_lane.mul_active_q", "g_lane[*].u_lane.mul_pair_q",
     r"g_lane\[\*\]\.u_lane\.mul_\w+_q$"),
    ("predict", "g_lane[*].u_lane.pred_active_q", "g_lane[*].u_lane.pred_pair_q",
     r"g_lane\[\*\]\.u_lane\.pred_\w+_q$"),
    ("reduce", "g_lane[*].u_lane.red_active_q", "g_lane[*].u_lane.red_pair_q",
     r"g_lane\[\*\]\.u_lane\.red_\w+_q$"),
    ("select", "g_lane[*].u_lane.sel_active_q", "g_lane[*].u_lane.sel_pair_q",
     r"g_lane\[\*\]\.u_lane\.sel_\w+_q$"),
    ("score", "g_lane[*].u_lane.score_active_q", None,
     r"g_lane\[\*\]\.u_lane\.score_\w+_q$"),
]

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


class RecordError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise RecordError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ------------------------------------------------------------------
# Sign-off figures and workload
# ------------------------------------------------------------------

def read_figures(path):
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise RecordError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise RecordError(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise RecordError(f"{path}: figure {name} is missing")
        values[name] = float(value)
    period = figures.get("period_clk_core_ns")
    if isinstance(period, (int, float)) and not isinstance(period, bool):
        values["period_clk_core_ns"] = float(period)
    return values


def read_workload(folder):
    path = os.path.join(folder, "run.log")
    workload = {"clocks": {}}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("SIGNOFF clock") and len(words) == 5:
                workload["clocks"][words[2]] = (float(words[3]), int(words[4]))
            elif line.startswith("SIGNOFF reset") and len(words) == 4:
                # time for which rst_core_n was high, so out of reset, then the end of the run
                workload["reset_high_ns"] = float(words[2])
                workload["end_ns"] = float(words[3])
            else:
                found = re.match(r"test workload: (\d+) frames and (\d+) words checked", line)
                if found:
                    workload["frames"] = int(found.group(1))
                    workload["words"] = int(found.group(2))
    for key in ("reset_high_ns", "end_ns", "frames", "words"):
        if key not in workload:
            raise RecordError(f"{path}: no {key.replace('_', ' ')} line")
    if "clk_core" not in workload["clocks"]:
        raise RecordError(f"{path}: no SIGNOFF clock line for clk_core")

    # The counter counts from so_from_ns to so_to_ns, by default the whole run.
    command = os.path.join(folder, "run.log.cmd")
    with open_text(command) as handle:
        text = handle.read()
    start = re.search(r"\+so_from_ns=(\S+)", text)
    end = re.search(r"\+so_to_ns=(\S+)", text)
    workload["from_ns"] = float(start.group(1)) if start else 0.0
    workload["to_ns"] = float(end.group(1)) if end else workload["end_ns"]
    return workload


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applying = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = setting.match(line)
            if found and not applying:
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise RecordError(f"{path}:{number}: unparsed line {line[:80]}")
            elif line.startswith("foreach ") or applying:
                # The loop that applies the table closes the file.
                applying = True
                if found:
                    raise RecordError(f"{path}:{number}: activity after the applying loop")
            elif line.strip():
                raise RecordError(f"{path}:{number}: unparsed line {line[:80]}")
    if not activity or not applying:
        raise RecordError(f"{path}: ends before the loop that applies the activity")
    return activity


def read_instances(path):
    rows = []
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RecordError(f"{path}:{number}: unparsed line {line[:80].rstrip()}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise RecordError(f"{path}:{number}: unparsed line {line[:80].rstrip()}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise RecordError(f"{path}:{number}: total differs from its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise RecordError(f"{path}: no instances")
    return rows


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def liberty_paths(power_tcl):
    with open_text(power_tcl) as handle:
        text = handle.read()
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not found:
        raise RecordError(f"{power_tcl}: no library list")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_liberty(paths):
    cells = {}
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and "direction" not in line \
                        and "clock_gating" not in line and "values" not in line:
                    continue
                direction = re.search(r"direction\s*:\s*(\w+)", line)
                if direction and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                    side = "outputs" if direction.group(1) == "output" else "inputs"
                    cell[side].add(stack[-1][1])
                if "clock_gating_integrated_cell" in line and cell is not None:
                    cell["gate"] = True
                values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', line)
                if values and cell is not None and cell["memory"] and len(stack) >= 3 \
                        and stack[-1][0] in ("rise_power", "fall_power") and stack[-2][0] == "internal_power" \
                        and stack[-3][0] == "pin":
                    energies = [float(value) for value in values.group(1).split(",")]
                    cell["clock_energy"].setdefault(stack[-3][1], {})[stack[-1][0]] = max(energies)
                start = 0
                for brace in re.finditer(r"[{}]", line):
                    if brace.group() == "}":
                        if stack and stack.pop()[0] == "cell":
                            cell = None
                        start = brace.end()
                        continue
                    found = header.search(line[start:brace.start()])
                    kind, name = (found.group(1), found.group(2).strip().strip('"')) if found else ("", "")
                    stack.append((kind, name))
                    start = brace.end()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"inputs": set(), "outputs": set(), "flop": False,
                                                       "gate": False, "memory": False, "clock_energy": {}})
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["flop"] = True
                    elif cell is not None and kind == "memory":
                        cell["memory"] = True
        if stack:
            raise RecordError(f"{path}: unbalanced groups")
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.buses = {}


def net_list(tokens, position, buses):
    # one connection expression, bits from MSB to LSB
    bits = []
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == ")" and depth == 0:
            return bits, position
        elif token == ",":
            pass
        elif token[0] == "\\":
            bits.append(token[1:])
        elif "'" in token:
            bits.append(None)
        elif token[0].isalpha() or token[0] == "_":
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 3
            elif token in buses:
                high, low = buses[token]
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(token)
        else:
            raise RecordError(f"netlist: unexpected token {token}")
        position += 1
    raise RecordError("netlist: unterminated connection")


def read_netlist(path):
    netlist = Netlist()
    with open_text(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module"):
            continue
        if statement.startswith("wire"):
            declared = re.match(r"wire\s*\[(\d+):(\d+)\]\s*(\S+)$", statement)
            if declared:
                netlist.buses[declared.group(3).lstrip("\\")] = (int(declared.group(1)), int(declared.group(2)))
            continue
        port = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if port:
            side = netlist.inputs if port.group(1) == "input" else netlist.outputs
            name = port.group(4)
            if port.group(2) is not None:
                high, low = int(port.group(2)), int(port.group(3))
                netlist.buses[name] = (high, low)
                step = -1 if high >= low else 1
                side.update(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                side.add(name)
            continue
        if statement.startswith("assign"):
            raise RecordError(f"{path}: assign statements are not read ({statement[:60]})")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise RecordError(f"{path}: unparsed statement {statement[:80]}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        netlist.cells[name] = cell
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise RecordError(f"{path}: unparsed connection in {name}")
            pin = tokens[position + 1]
            bits, position = net_list(tokens, position + 3, netlist.buses)
            if len(bits) == 1:
                netlist.pins[name].append((pin, bits[0]))
            else:
                width = len(bits)
                for index, net in enumerate(bits):
                    netlist.pins[name].append((f"{pin}[{width - 1 - index}]", net))
            position += 1
    if not netlist.cells:
        raise RecordError(f"{path}: no instances")
    return netlist


class Graph:
    def __init__(self, netlist, liberty):
        self.cells = netlist.cells
        self.driver = {}
        self.sinks = defaultdict(list)
        self.out_nets = defaultdict(list)
        self.in_nets = defaultdict(list)
        for net in netlist.inputs:
            self.driver[net] = ("port", net)
        for net in netlist.outputs:
            self.sinks[net].append(("port", net))
        for name, connections in netlist.pins.items():
            master = liberty.get(self.cells[name])
            if master is None:
                raise RecordError(f"no Liberty view of {self.cells[name]} ({name})")
            for pin, net in connections:
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in master["outputs"]:
                    self.driver[net] = (name, pin)
                    self.out_nets[name].append(net)
                elif base in master["inputs"]:
                    self.sinks[net].append((name, pin))
                    self.in_nets[name].append((pin, net))
                else:
                    raise RecordError(f"pin {pin} of {self.cells[name]} has no direction in Liberty")


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def named_unit(name):
    for pattern, unit in UNIT_RULES:
        found = re.match(pattern, name)
        if found:
            return f"lane {found.group(1)}" if unit == "lane" else unit
    return None


def part_of(name, master):
    if master["memory"]:
        return "macro"
    if master["gate"]:
        return "gate"
    if master["flop"]:
        return "flop"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold"
    if REPAIR_BUFFER.match(name):
        return "repair"
    if PORT_BUFFER.match(name):
        return "port buffer"
    if SCAN_BUFFER.match(name):
        return "scan buffer"
    return "logic"


def unit_rank(unit):
    base = "lane" if unit.startswith("lane ") else unit
    return (UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER), unit)


def majority(counts):
    return min(counts, key=lambda unit: (-counts[unit], unit_rank(unit)))


class Assigner:
    """Units of unnamed cells from the registers and macro inputs they reach."""

    def __init__(self, graph, parts, units):
        self.graph = graph
        self.units = units
        self.stops = {name for name, part in parts.items() if part in ("flop", "gate", "macro")}
        self.endpoints = {}
        self.keys = []
        self.forward = {}
        self.backward = {}
        self.port_units = {}
        self.mixed = 0

    def endpoint(self, key):
        if key not in self.endpoints:
            self.endpoints[key] = len(self.keys)
            self.keys.append(key)
        return self.endpoints[key]

    def reach(self, net, scan):
        # Iterative post-order walk: a net's set is the union of its sinks' sets.
        memo = self.forward
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if (current, scan) in memo:
                continue
            following = []
            for sink, pin in self.graph.sinks.get(current, ()):
                if sink == "port" or sink in self.stops:
                    continue
                following.extend(self.graph.out_nets.get(sink, ()))
            if not ready:
                stack.append((current, True))
                stack.extend((after, False) for after in following if (after, scan) not in memo)
                continue
            found = set()
            for sink, pin in self.graph.sinks.get(current, ()):
                if sink == "port":
                    if not scan:
                        found.add(self.endpoint(("port", pin)))
                elif sink in self.stops:
                    if (pin.split("[")[0] in SCAN_PINS) == scan:
                        found.add(self.endpoint((sink, pin)))
            for after in following:
                found |= memo[(after, scan)]
            memo[(current, scan)] = found
        return memo[(net, scan)]

    def sources(self, net):
        memo = self.backward
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in memo:
                continue
            driver = self.graph.driver.get(current)
            earlier = []
            if driver and driver[0] != "port" and driver[0] not in self.stops:
                earlier = [before for _, before in self.graph.in_nets.get(driver[0], ())]
            if not ready:
                stack.append((current, True))
                stack.extend((before, False) for before in earlier if before not in memo)
                continue
            found = set()
            if driver and driver[0] != "port" and driver[0] in self.stops:
                found.add(driver[0])
            for before in earlier:
                found |= memo[before]
            memo[current] = frozenset(found)
        return memo[net]

    def port_unit(self, port):
        if port not in self.port_units:
            counts = Counter(self.units[name] for name in self.sources(port) if self.units.get(name))
            self.port_units[port] = majority(counts) if counts else None
        return self.port_units[port]

    def assign(self, name):
        for scan in (False, True):
            reached = set()
            for net in self.graph.out_nets.get(name, ()):
                reached |= self.reach(net, scan)
            counts = Counter()
            for number in reached:
                cell, pin = self.keys[number]
                unit = self.port_unit(pin) if cell == "port" else self.units.get(cell)
                if unit:
                    counts[unit] += 1
            if counts:
                self.mixed += len(counts) > 1
                return majority(counts), "forward" if not scan else "scan"
        counts = Counter()
        for _, net in self.graph.in_nets.get(name, ()):
            for source in self.sources(net):
                if self.units.get(source):
                    counts[self.units[source]] += 1
        if counts:
            self.mixed += len(counts) > 1
            return majority(counts), "backward"
        # no register on either side, such as a tie-fed buffer with no load
        return "unconnected", "unconnected"


def clock_shares(graph, parts, power):
    """Clock tree power split evenly over the clock pins below each buffer."""
    below = {}
    for name in sorted(n for n, part in parts.items() if part == "clock tree"):
        stack = [(name, False)]
        while stack:
            current, ready = stack.pop()
            if current in below:
                continue
            children = []
            pins = set()
            for net in graph.out_nets.get(current, ()):
                for sink, pin in graph.sinks.get(net, ()):
                    if sink == "port":
                        continue
                    if parts.get(sink) == "clock tree":
                        children.append(sink)
                    elif parts.get(sink) in ("flop", "gate", "macro") and pin.upper() == "CLK":
                        pins.add(sink)
            if not ready:
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in below)
                continue
            for child in children:
                pins |= below[child]
            below[current] = frozenset(pins)
    shares = defaultdict(float)
    for name, pins in below.items():
        for pin in pins:
            shares[pin] += power[name][3] / len(pins)
    return shares


def energy_fit(samples):
    """Least-squares internal energy per CLK and per QN transition, no intercept."""
    clock_clock = sum(clock * clock for clock, _, _ in samples)
    output_output = sum(output * output for _, output, _ in samples)
    clock_output = sum(clock * output for clock, output, _ in samples)
    clock_power = sum(clock * watts for clock, _, watts in samples)
    output_power = sum(output * watts for _, output, watts in samples)
    determinant = clock_clock * output_output - clock_output * clock_output
    if determinant <= 0.0:
        raise RecordError("flop activity too uniform to fit the internal energy")
    per_clock = (clock_power * output_output - output_power * clock_output) / determinant
    per_output = (output_power * clock_clock - clock_power * clock_output) / determinant
    return per_clock, per_output


def clock_domains(graph, flops):
    domains = {}
    for flop in flops:
        net = dict(graph.in_nets[flop]).get("CLK")
        seen = 0
        while True:
            driver = graph.driver.get(net)
            if driver is None:
                raise RecordError(f"clock of {flop} has no driver")
            if driver[0] == "port":
                domains[flop] = driver[1]
                break
            inputs = dict(graph.in_nets[driver[0]])
            net = inputs.get("CLK", inputs.get("A"))
            seen += 1
            if net is None or seen > 100:
                raise RecordError(f"clock of {flop} cannot be traced to a port")
    return domains


# ------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------

def group_name(flop):
    name = flop.split("$")[0]
    name = re.sub(r"(^|\.)(g_[a-z]+)\[\d+\]", r"\1\2[*]", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def pin_activity(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise RecordError(f"no activity for {key}")
    return activity[key]


class Group:
    def __init__(self):
        self.flops = 0
        self.edges = 0.0
        self.changes = 0.0
        self.cycles = 0.0
        self.internal = 0.0
        self.total = 0.0
        self.waste = 0.0
        self.clock = 0.0

    def add(self, edges, changes, cycles, power, clock):
        self.flops += 1
        self.edges += edges
        self.changes += changes
        self.cycles += cycles
        self.internal += power[0]
        self.total += power[3]
        if edges > 0:
            self.waste += power[0] * max(0.0, 1.0 - changes / edges)
        self.clock += clock

    def edges_per_cycle(self):
        return self.edges / self.cycles

    def changes_per_edge(self):
        return self.changes / self.edges if self.edges > 0 else None


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(title, header, rows, align=None):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        text = "  ".join(f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths))
        return ("   " + text).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def ratio(value):
    return "--" if value is None else f"{value:.3f}"


def percent(value):
    return f"{100.0 * value:.1f}"


# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

def build(run, netlist_path):
    power_dir = os.path.join(run, "power")
    activity_dir = os.path.join(run, "activity")
    figures = read_figures(os.path.join(run, "report.json"))
    workload = read_workload(activity_dir)
    activity = read_activity(os.path.join(activity_dir, "activity.tcl"))
    rows = read_instances(os.path.join(power_dir, "instances.tsv"))
    liberty = read_liberty(liberty_paths(os.path.join(power_dir, "power.tcl")))
    netlist = read_netlist(netlist_path)
    graph = Graph(netlist, liberty)

    # window and cycles
    window_ns = workload["to_ns"] - workload["from_ns"]
    if abs(window_ns - figures["workload_ns"]) > 0.01:
        raise RecordError(f"activity window {window_ns:.3f} ns differs from workload_ns {figures['workload_ns']:.3f}")
    window = window_ns * 1e-9
    period_ns, stated = workload["clocks"]["clk_core"]
    # A run of the power check alone leaves no period figure, and the
    # activity run's clock line then stands alone.
    if "period_clk_core_ns" in figures and abs(period_ns - figures["period_clk_core_ns"]) > 1e-4:
        raise RecordError(f"bench period {period_ns} ns differs from period_clk_core_ns")
    clock_cycles = {}
    for port in sorted(workload["clocks"]):
        if port not in activity:
            raise RecordError(f"no activity for clock port {port}")
        clock_cycles[port] = activity[port][0] * window / 2.0
    core_cycles = clock_cycles["clk_core"]
    if abs(core_cycles - stated) > 0.001 * stated + 1.0:
        raise RecordError(f"clk_core edges {core_cycles:.1f} differ from the bench's {stated} cycles")
    reset_ns = workload["end_ns"] - workload["reset_high_ns"]
    if "rst_core_n" not in activity:
        raise RecordError("no activity for rst_core_n")
    reset_edges = round(activity["rst_core_n"][0] * window)

    # instances against the netlist
    power = {}
    masters = {}
    for name, cell, internal, switching, leakage, total in rows:
        if name in power:
            raise RecordError(f"instance {name} is listed twice")
        if name not in netlist.cells:
            raise RecordError(f"instance {name} is not in the netlist")
        if netlist.cells[name] != cell:
            raise RecordError(f"instance {name} is {netlist.cells[name]} in the netlist, {cell} in the power table")
        power[name] = (internal, switching, leakage, total)
        if cell.startswith(("FILLER", "TAPCELL")):
            if total != 0.0 or netlist.pins.get(name):
                raise RecordError(f"fill or tap cell {name} has power or connections")
            continue
        if cell not in liberty:
            raise RecordError(f"no Liberty view of {cell}")
        masters[name] = liberty[cell]
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise RecordError(f"{len(missing)} netlist instances have no power, such as {missing[0]}")

    # parts
    parts = {}
    for name, master in masters.items():
        parts[name] = part_of(name, master)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, part in parts.items():
        entry = sums[part]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[name][index]
    macro_counts = Counter(netlist.cells[name] for name, part in parts.items() if part == "macro")
    for cell in macro_counts:
        if cell not in MACRO_ESTIMATE_MW:
            raise RecordError(f"no specification estimate for macro {cell}")
    estimate_mw = sum(MACRO_ESTIMATE_MW[cell] * count for cell, count in macro_counts.items())

    def total_mw(*names):
        return sum(sums[name][4] for name in names) * 1e3

    cell_mw = total_mw(*sums)
    checks = [
        ("macro_power_mw", "macros and estimates", total_mw("macro") + estimate_mw),
        ("sequential_power_mw", "flops", total_mw("flop")),
        ("clock_power_mw", "clock gates and clock tree", total_mw("gate", "clock tree")),
        ("combinational_power_mw", "logic and buffers",
         total_mw("logic", "hold", "repair", "port buffer", "scan buffer")),
        ("internal_power_mw", "internal", sum(entry[1] for entry in sums.values()) * 1e3),
        ("switching_power_mw", "switching", sum(entry[2] for entry in sums.values()) * 1e3),
        ("leakage_power_mw", "leakage", sum(entry[3] for entry in sums.values()) * 1e3),
        ("power_mw", "total", cell_mw + estimate_mw),
    ]
    for figure, label, value in checks:
        if abs(value - figures[figure]) > RECONCILE_MW:
            raise RecordError(f"{label} {value:.4f} mW does not reconcile with {figure} {figures[figure]:.4f} mW")

    # units
    units = {}
    for name, part in parts.items():
        if part == "clock tree":
            continue
        unit = named_unit(name)
        if unit is None and part in ("flop", "gate", "macro"):
            raise RecordError(f"{part} {name} is in no known unit")
        if unit:
            units[name] = unit
    methods = Counter()
    assigner = Assigner(graph, parts, units)
    assigned = {}
    for name in sorted(parts):
        if parts[name] == "clock tree" or name in units:
            continue
        assigned[name], method = assigner.assign(name)
        methods[method] += 1
        if method == "scan":
            methods[f"scan {parts[name]}"] += 1
    methods["mixed"] = assigner.mixed
    units.update(assigned)

    # clock tree shares and domains
    flops = sorted(name for name, part in parts.items() if part == "flop")
    shares = clock_shares(graph, parts, power)
    domains = clock_domains(graph, flops)
    for port in set(domains.values()):
        if port not in clock_cycles:
            raise RecordError(f"no cycle count for clock {port}")

    # register groups
    groups = defaultdict(Group)
    bits = {}
    common = Counter(netlist.cells[flop] for flop in flops).most_common(1)[0][0]
    samples = []
    for flop in flops:
        clock = pin_activity(activity, flop, "CLK")
        output = pin_activity(activity, flop, "QN")
        if netlist.cells[flop] == common:
            samples.append((clock[0], output[0], power[flop][0]))
        edges = clock[0] * window / 2.0
        changes = output[0] * window
        groups[group_name(flop)].add(edges, changes, clock_cycles[domains[flop]], power[flop], shares.get(flop, 0.0))
        bits[flop] = output

    fit = (common, len(samples)) + energy_fit(samples)

    record = {
        "fit": fit, "run": run, "netlist": netlist_path, "figures": figures, "workload": workload,
        "window_ns": window_ns,
        "period_ns": period_ns, "core_cycles": core_cycles, "clock_cycles": clock_cycles, "reset_ns": reset_ns,
        "reset_edges": reset_edges,
        "sums": sums, "estimate_mw": estimate_mw, "macro_counts": macro_counts, "cell_mw": cell_mw,
        "checks": checks, "parts": parts, "power": power, "units": units, "methods": methods,
        "assigned": assigned, "groups": groups, "bits": bits, "shares": shares, "activity": activity,
        "liberty": liberty, "cells": netlist.cells, "window": window,
    }
    return record


def write(record, out, first=1):
    figures = record["figures"]
    sums = record["sums"]
    source = f"run {record['label']}, " if record.get("label") else ""
    lines = [f".. Generated by scripts/power_record.py from {source}{record['run']} (report.json, power/instances.tsv, "
             f"power/power.tcl, activity/activity.tcl, activity/run.log) and {record['netlist']}.", ""]

    workload = record["workload"]
    lines += [
        f"The power is the sign-off figure at TT with the activity of the sustained workload run, which "
        f"checks {workload['frames']} frames and {workload['words']} egress words in {record['window_ns']:.2f} ns "
        f"({record['core_cycles']:.0f} cycles of clk_core at {record['period_ns']:.3f} ns). "
        f"The core reset is asserted for {'the first ' if record['reset_edges'] == 1 else ''}"
        f"{record['reset_ns']:.2f} ns ({record['reset_ns'] / record['period_ns']:.0f} cycles) and released for "
        f"{'the other ' if record['reset_edges'] == 1 else ''}{workload['reset_high_ns']:.2f} ns, and the "
        f"activity covers the whole run, reset included.",
        "",
    ]

    # by part
    def part_row(label, key):
        entry = sums[key]
        return [label, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]

    estimate = record["estimate_mw"]
    counts = record["macro_counts"]
    basis = " and ".join(f"{count} {cell} at {MACRO_ESTIMATE_MW[cell]:g} mW"
                         for cell, count in sorted(counts.items(), key=lambda item: -item[1]))
    rows = [
        part_row("SRAM macros, Liberty", "macro"),
        ["SRAM macros, specification's estimate", "--", "--", "--", "--", f"{estimate:.3f}"],
        part_row("flops", "flop"),
        part_row("clock gates", "gate"),
        part_row("clock tree buffers", "clock tree"),
        part_row("combinational logic", "logic"),
        part_row("repair buffers", "repair"),
        part_row("hold buffers", "hold"),
        part_row("port buffers", "port buffer"),
        part_row("scan enable buffers", "scan buffer"),
    ]
    rows = [row for row in rows if row[1] != "0"]
    cells = sum(entry[0] for entry in sums.values())
    rows.append(["total", f"{cells:,}", mw(sum(e[1] for e in sums.values())), mw(sum(e[2] for e in sums.values())),
                 mw(sum(e[3] for e in sums.values())), f"{record['cell_mw'] + estimate:.3f}"])
    lines += ["The power of each part of the block, in mW, is given below, with the macros' own Liberty "
              "charge apart from the specification's estimates that sign-off adds to it.", ""]
    lines += table(f"Table {first + 0}. Power by part", ["Part", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    check = {figure: (label, value) for figure, label, value in record["checks"]}
    lines += [
        f"The specification's estimates (Pallene-RVS Specification, section 12) are {basis}, "
        f"{estimate:.1f} mW in all. "
        f"Sign-off's macro figure is the Liberty charge plus the estimates "
        f"({check['macro_power_mw'][1]:.3f} against macro_power_mw {figures['macro_power_mw']:.3f}), its "
        f"sequential figure is the flops ({check['sequential_power_mw'][1]:.3f} against "
        f"{figures['sequential_power_mw']:.3f}), its clock figure is the clock gates and the clock tree buffers "
        f"({check['clock_power_mw'][1]:.3f} against {figures['clock_power_mw']:.3f}), and its combinational "
        f"figure is the logic with every buffer outside the clock tree ({check['combinational_power_mw'][1]:.3f} "
        f"against {figures['combinational_power_mw']:.3f}). The total of "
        f"{check['power_mw'][1]:.3f} mW matches power_mw ({figures['power_mw']:.3f} mW) within "
        f"{RECONCILE_MW} mW, as do the internal, switching and leakage sums, and the record is not written "
        f"otherwise. Fill and tap cells carry no power and are left out.",
        "",
    ]

    # by unit
    units = record["units"]
    power = record["power"]
    parts = record["parts"]
    by_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, part in parts.items():
        unit = "clock tree" if part == "clock tree" else units[name]
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += part == "flop"
        entry[2] += name in record["assigned"]
        for index in range(4):
            entry[3 + index] += power[name][index]

    def unit_row(label, entry):
        return [label, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[2]:,}",
                mw(entry[3]), mw(entry[4]), mw(entry[5]), mw(entry[6])]

    lanes = sorted((unit for unit in by_unit if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    rows = []
    for base in UNIT_ORDER:
        if base == "lane":
            for lane in lanes:
                rows.append(unit_row(lane, by_unit[lane]))
            summed = [sum(by_unit[lane][index] for lane in lanes) for index in range(7)]
            rows.append(unit_row(f"lanes 0 to {len(lanes) - 1} together", summed))
        elif base in by_unit:
            rows.append(unit_row(base, by_unit[base]))
    if "unconnected" in by_unit:
        rows.append(unit_row("unconnected", by_unit["unconnected"]))
    rows.append(unit_row("clock tree", by_unit["clock tree"]))
    whole = [sum(entry[index] for entry in by_unit.values()) for index in range(7)]
    rows.append(unit_row("all cells", whole))
    rows.append(["specification's SRAM estimates", "--", "--", "--", "--", "--", "--", f"{estimate:.3f}"])
    rows.append(["total", "--", "--", "--", "--", "--", "--", f"{whole[6] * 1e3 + estimate:.3f}"])
    methods = record["methods"]
    lines += ["Every cell is assigned to one RTL unit below, in mW, where the lanes are listed one by one and "
              "together and the totals count each lane once.", ""]
    lines += table(f"Table {first + 1}. Power by unit",
                   ["Unit", "Cells", "Flops", "By connection", "Internal", "Switching", "Leakage", "Total"], rows)
    lines += [
        f"Flops, clock gates, macros and every cell whose name carries the RTL hierarchy are assigned by name, "
        f"and the synchronizers (pallene_sync and pallene_reset_sync) are taken out of the units that hold them. "
        f"Each other cell (column By connection) takes the unit of the flop data inputs, clock gate enables, "
        f"macro inputs and output ports that its outputs reach first going forward through combinational "
        f"cells, by majority of those endpoints ({methods['forward']:,} cells). An output port counts for the "
        f"unit of the registers that drive it. A cell that reaches only scan inputs and scan enables takes the "
        f"majority of those ({methods['scan']:,} cells, {methods['scan hold']:,} of them hold buffers and "
        f"{methods['scan scan buffer']:,} scan enable buffers)."
        + (f" {methods['backward']:,} cells reach no endpoint and take the unit of the registers that feed them."
           if methods["backward"] else "")
        + (f" {methods['unconnected']:,} cells reach no endpoint and are fed by no register, and are "
           f"listed as unconnected." if methods["unconnected"] else "")
        + f" The endpoints of {methods['mixed']:,} of the cells assigned by connection lie in more than one unit,"
        " and a tie between units goes to the unit listed first. The clock tree buffers, the SRAM clock buffers "
        "among them, have their own row.",
        "",
    ]

    # macro duty
    activity = record["activity"]
    window = record["window"]
    period = record["period_ns"] * 1e-9
    rows = []
    macros = sorted(name for name, part in parts.items() if part == "macro")
    duty_notes = []
    for name in macros:
        enable = pin_activity(activity, name, "ce_in")
        write_enable = pin_activity(activity, name, "we_in")
        clock = pin_activity(activity, name, "clk")
        enabled = enable[1] * window / period
        writes = write_enable[1] * window / period
        bursts = enable[0] * window / 2.0
        clocked = clock[0] * window / 2.0
        master = record["liberty"][record["cells"][name]]
        energy = master["clock_energy"].get("clk")
        if not energy or "rise_power" not in energy or "fall_power" not in energy:
            raise RecordError(f"no clock pin energy in the Liberty view of {record['cells'][name]}")
        clock_w = (energy["rise_power"] + energy["fall_power"]) / 2.0 * 1e-12 * clock[0]
        idle_w = max(0.0, clock_w * (1.0 - enabled / clocked))
        if abs(enabled - round(enabled)) > 0.05:
            duty_notes.append(name)
        bank = re.match(r"(g_slope\[\d\]\.g_bank\[\d\])\.", name)
        label = BANK_NAMES.get(bank.group(1), bank.group(1)) if bank else "queue"
        rows.append([label, f"{enabled:.0f}", f"{writes:.0f}", f"{enabled - writes:.0f}", f"{bursts:.0f}",
                     f"{clocked:.0f}", percent(enabled / clocked), mw(power[name][0]), mw(clock_w), mw(idle_w)])
    lines += ["Each macro's accesses over the workload are set against the cycles in which its clock pin "
              "toggles below, with its internal power in mW.", ""]
    lines += table(f"Table {first + 2}. Macro enable duty",
                   ["Macro", "Enabled", "Writes", "Reads", "Bursts", "Clocked", "Duty (%)", "Internal",
                    "At clk pin", "Not enabled"], rows)
    lines += [
        "Enabled cycles are the time for which ce_in is high divided by the period, and writes the same for "
        "we_in. Reads are the enabled cycles less the writes, since the wrappers raise ce_in for every write. "
        "The pins change only after a clock edge, so the count is the "
        "number of rising edges that sample the enable high"
        + (" (" + ", ".join(duty_notes) + " not within 0.05 cycles of a whole number)" if duty_notes else "")
        + ". Bursts are the rising edges of ce_in (half its transitions), and clocked cycles are half the clk "
        "pin's transitions over the window. The clk pin column is the Liberty view's clock pin energy times the "
        "clk transitions, and the last column is that charge in the clocked cycles without an access.",
        "",
    ]

    # register groups
    groups = record["groups"]
    fit = record["fit"]
    listed = [(name, group) for name, group in groups.items()
              if group.total >= WASTE_LIMIT_MW * 1e-3 and group.changes_per_edge() is not None
              and group.changes_per_edge() < 0.5]
    listed.sort(key=lambda item: -item[1].waste)

    def group_row(label, group):
        return [label, f"{group.flops:,}", f"{group.edges_per_cycle():.3f}", ratio(group.changes_per_edge()),
                mw(group.internal), mw(group.total), mw(group.clock), mw(group.waste)]

    header = ["Register group", "Flops", "Edges per cycle", "Q changes per edge", "Internal", "Total",
              "Clock tree share", "Without new data"]
    all_waste = sum(group.waste for group in groups.values())
    listed_waste = sum(group.waste for _, group in listed)
    lines += [f"The register groups below spend at least {WASTE_LIMIT_MW} mW in their flops and have fewer than "
              f"0.5 Q changes per clock edge, sorted by the power spent on edges without new data, in mW.", ""]
    lines += table(f"Table {first + 3}. Register groups that load unchanged data", header,
                   [group_row(name, group) for name, group in listed], ["<"] + [">"] * 7)
    lines += [
        f"A group is the flops of one register, with bit indices removed and generate indices (lane, slope, "
        f"bank, slot) collapsed. Edges per cycle are the rising edges at the CLK pins over the cycles of the "
        f"flops' own clock (1.000 when ungated), and Q changes per edge are the QN transitions over those edges. "
        f"The power without new data is each flop's internal power times (1 - its Q changes per edge), summed, "
        f"which assumes that a flop's internal energy is the same on every edge. The energy of an edge that "
        f"loads a new value is higher, so the figure is an upper bound, and close to exact where Q seldom "
        f"changes. A least-squares fit of internal power against CLK and QN transitions over the {fit[1]:,} "
        f"{fit[0]} flops gives {fit[2] * 1e15:.2f} fJ per CLK transition and {fit[3] * 1e15:.2f} fJ per QN "
        f"transition, so for a group with 0.4 Q changes per edge the figure is about "
        f"{100.0 * 0.4 * fit[3] / (2.0 * fit[2]):.0f}% high. The clock tree share splits each clock tree "
        f"buffer's power evenly over the clock pins below it, and is not part of the flop power. The listed "
        f"groups spend {listed_waste * 1e3:.3f} mW on edges "
        f"without new data, of {all_waste * 1e3:.3f} mW for all {sum(g.flops for g in groups.values()):,} flops.",
        "",
    ]

    # lane activity
    bits = record["bits"]
    rows = []
    idle = None
    useful = None
    multiply_edges = None
    for label, active, pairing, pattern in STAGES:
        active_bits = [flop for flop in bits if group_name(flop) == active]
        if not active_bits:
            raise RecordError(f"no flop of {active}")
        busy = sum(1.0 - bits[flop][1] for flop in active_bits) / len(active_bits)
        pair_bits = [flop for flop in bits if pairing and group_name(flop) == pairing]
        if pairing and not pair_bits:
            raise RecordError(f"no flop of {pairing}")
        paired = sum(1.0 - bits[flop][1] for flop in pair_bits) / len(pair_bits) if pair_bits else None
        merged = Group()
        members = [group for name, group in groups.items() if re.match(pattern, name)]
        if not members:
            raise RecordError(f"no register group of stage {label}")
        for group in members:
            for field in ("flops", "edges", "changes", "cycles", "internal", "total", "waste", "clock"):
                setattr(merged, field, getattr(merged, field) + getattr(group, field))
        if label == "multiply":
            idle = 1.0 - busy
            useful = paired
            multiply_edges = merged.edges / merged.cycles if merged.cycles else None
        rows.append([label, f"{len(active_bits)}", percent(1.0 - busy),
                     "--" if paired is None else percent(paired)] + group_row("", merged)[1:])
    lines += [f"The lanes are idle in {percent(idle)}% of the workload's cycles, by the duty of their "
              f"multiply stage's active bits, and each lane stage's registers are given below, in mW, with the "
              f"figures of Table {first + 3}.", ""]
    if idle is None or useful is None:
        raise RecordError("no multiply stage in the lane stages")
    if multiply_edges is None:
        raise RecordError("no clock edges counted at the multiply stage")
    if multiply_edges > 0.99:
        loading = "and its stage registers load in every cycle either way"
    else:
        loading = (f"and the multiply stage's registers are clocked in {percent(multiply_edges)}% of the cycles, "
                   "only for an existing pairing")
    lines += table(f"Table {first + 4}. Lane activity by stage",
                   ["Stage", "Active bits", "Idle (%)", "Pairing (%)", "Flops", "Edges per cycle",
                    "Q changes per edge", "Internal", "Total", "Clock tree share", "Without new data"], rows)
    lines += [
        "Idle is the share of the window in which the stage's active bits (``active_q`` in "
        "pallene_broadcast.sv, ``*_active_q`` in pallene_lane.sv) are low, averaged over the bits that "
        "synthesis kept, since it merged "
        "equal bits of different lanes. Pairing is the share in which the stage holds a pairing whose A and "
        "B peaks both exist (``pair_q``). "
        f"A lane is busy in {percent(1.0 - idle)}% of cycles but holds an existing pairing in only "
        f"{percent(useful)}%, {loading}. A stage's row counts its "
        "capture registers (Pallene-RVS Specification, section 8) and the broadcast's ``*_1_q`` and ``*_2_q`` "
        "registers for A select and A term, without the configuration and C peak copies.",
        "",
    ]

    text = "\n".join(lines).rstrip() + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder holding power/, activity/ and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the run")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--label", default="", help="run name for the header, such as R10")
    parser.add_argument("--first-table", type=int, default=1, help="number of the first table")
    args = parser.parse_args()
    record = build(args.run, args.netlist)
    record["label"] = args.label
    write(record, args.out, args.first_table)
    print(f"power_record: wrote {args.out}, {record['figures']['power_mw']:.3f} mW reconciled")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RecordError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"power_record: FAIL {error}", file=sys.stderr)
        sys.exit(1)
