#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py
# Functional ECO patch in spare-cell kinds
# ------------------------------------------------------------------

import argparse
import copy
import gzip
import heapq
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_reader  # noqa: E402


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# ------------------------------------------------------------------
# Spare group
# ------------------------------------------------------------------

def read_spare_group(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    text = open(path).read()
    match = re.search(r"^\s*set\s+spare_group\s+\{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{path} has no spare_group list in braces")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"spare_group of {path} is not a list of master and count pairs")
    group = {}
    for master, count in zip(words[::2], words[1::2]):
        if not count.isdigit():
            fail(f"spare_group of {path} gives {master} the count {count!r}")
        group[master] = group.get(master, 0) + int(count)
    return group


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class Expression:
    """Boolean function of a Liberty pin, compiled to bitwise Python."""

    def __init__(self, text):
        self.text = text
        self.tokens = self._tokens(text)
        self.position = 0
        self.names = []
        code = self._or()
        if self.position != len(self.tokens):
            fail(f"unparsed function {text!r}")
        self.code = code
        arguments = ", ".join(f"v{index}" for index in range(len(self.names)))
        self.function = eval(f"lambda {arguments}{', ' if arguments else ''}M=0: {code}")

    @staticmethod
    def _tokens(text):
        tokens = []
        index = 0
        text = text.strip()
        while index < len(text):
            match = FUNCTION_TOKEN.match(text, index)
            if not match:
                fail(f"unparsed function {text!r}")
            tokens.append(match.group(1))
            index = match.end()
            while index < len(text) and text[index].isspace():
                index += 1
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        terms = [self._xor()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def _xor(self):
        terms = [self._and()]
        while self._peek() == "^":
            self._take()
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def _and(self):
        terms = [self._unary()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
                terms.append(self._unary())
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                terms.append(self._unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def _unary(self):
        token = self._take()
        if token == "!":
            code = f"(M ^ {self._unary()})"
        elif token == "(":
            code = self._or()
            if self._take() != ")":
                fail(f"unbalanced function {self.text!r}")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in self.names:
                self.names.append(token)
            code = f"v{self.names.index(token)}"
        else:
            fail(f"unparsed function {self.text!r}")
        while self._peek() == "'":
            self._take()
            code = f"(M ^ {code})"
        return code


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_pins = set()
        self.flop = None
        self.latch = False
        self.statetable = False
        self.gate = False
        self.memory = False
        self.kind = None
        self.polarity = 0

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        outputs = self.outputs()
        if not outputs and not self.inputs():
            self.kind = "physical"
        elif self.gate:
            self.kind = "gate"
        elif self.flop:
            self.kind = "flop"
            self._flop_polarity()
        elif self.latch or self.statetable:
            self.kind = "unsupported"
        elif self.memory or any(pin not in self.functions for pin in outputs):
            self.kind = "box"
        else:
            self.kind = "logic"

    def _flop_polarity(self):
        state, _, next_state, _ = self.flop
        if "D" not in self.directions:
            self.kind = "unsupported"
            return
        values = []
        for data in (0, 1):
            arguments = [data if name == "D" else 0 for name in next_state.names]
            values.append(next_state.function(*arguments, M=1) & 1)
        if values[0] == values[1]:
            self.kind = "unsupported"
            return
        self.polarity = values[0]


def _library_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?([\w.]+)\"?\s*;", body))
        if "bit_from" in fields and "bit_to" in fields:
            types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    return types


GROUP_LINE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_LINE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def _unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == value[-1] == '"':
        return value[1:-1]
    return value


def _parse_cell(name, body, types):
    master = Master(name)
    stack = []
    flop = {}
    for line in body.splitlines():
        opened = GROUP_LINE.match(line)
        if opened:
            kind, argument = opened.group(1), _unquote(opened.group(2))
            stack.append((kind, argument, {}))
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = ATTRIBUTE_LINE.match(line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = _unquote(attribute.group(2))
        if attribute and not stack and attribute.group(1) == "clock_gating_integrated_cell":
            master.gate = True
        closes = line.count("}") - line.count("{")
        for _ in range(max(closes, 0)):
            if not stack:
                break
            kind, argument, fields = stack.pop()
            depth = len(stack)
            if depth != 0 and not (depth == 1 and stack[0][0] == "cell"):
                continue
            _cell_group(master, kind, argument, fields, types, flop)
    if flop:
        master.flop = (flop["state"], flop["inverse"], Expression(flop["next_state"]), flop.get("asynchronous"))
        if flop.get("asynchronous"):
            master.latch = True
    for pin, text in list(master.functions.items()):
        master.functions[pin] = Expression(text)
    return master


def _cell_group(master, kind, argument, fields, types, flop):
    if kind == "cell":
        if fields.get("clock_gating_integrated_cell"):
            master.gate = True
        return
    if kind in ("pin", "bus"):
        pins = [argument]
        if kind == "bus":
            span = types.get(fields.get("bus_type"))
            if span is None:
                fail(f"bus {argument} of {master.name} has no known bus_type")
            low, high = min(span), max(span)
            pins = [f"{argument}[{bit}]" for bit in range(low, high + 1)]
        direction = fields.get("direction")
        for pin in pins:
            if direction in ("input", "output", "inout"):
                master.directions[pin] = direction
            if direction == "output" and "function" in fields:
                master.functions[pin] = fields["function"]
            if fields.get("clock") == "true" or fields.get("clock_gate_clock_pin") == "true":
                master.clock_pins.add(pin)
            if fields.get("clock_gate_enable_pin") == "true" or fields.get("clock_gate_test_pin") == "true":
                master.gate_pins.add(pin)
    elif kind == "ff":
        names = [word.strip() for word in argument.split(",")]
        flop["state"], flop["inverse"] = names[0], names[1]
        flop["next_state"] = fields.get("next_state", "")
        if "clear" in fields or "preset" in fields:
            flop["asynchronous"] = True
    elif kind == "latch":
        master.latch = True
    elif kind == "statetable":
        master.statetable = True
    elif kind == "memory":
        master.memory = True


def read_liberty(paths, wanted):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        types = _library_types(text)
        heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in masters:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            masters[name] = _parse_cell(name, text[head.start():end], types)
            masters[name].classify()
    return masters


# ------------------------------------------------------------------
# Netlist model
# ------------------------------------------------------------------

class Model:
    """Cells, drivers and evaluation order of one gate-level netlist."""

    def __init__(self, label, design, masters):
        self.label = label
        self.masters = masters
        self.inputs = sorted(bit for bit, port in design.ports.items() if port["direction"] == "INPUT")
        self.outputs = sorted(bit for bit, port in design.ports.items() if port["direction"] == "OUTPUT")
        self.port_nets = {bit: design.ports[bit]["net"] for bit in self.inputs + self.outputs}
        self.cells = {}
        for name, cell in design.cells.items():
            master = masters.get(cell["master"])
            if master is None:
                if cell["pins"]:
                    fail(f"{label}: unknown master {cell['master']} of {name} (not in the Liberty files)")
                continue
            if master.kind == "physical":
                continue
            if master.kind == "unsupported":
                fail(f"{label}: {name} is a {master.name}, a latch, an asynchronous flop or a state table, "
                     f"which the simulation does not model")
            for pin in cell["pins"]:
                if pin not in master.directions:
                    fail(f"{label}: {name} ({master.name}) connects pin {pin}, which its master does not have")
            self.cells[name] = (master, dict(cell["pins"]))
        self.build()

    def copy(self, label):
        other = copy.copy(self)
        other.label = label
        other.cells = dict(self.cells)
        other.port_nets = dict(self.port_nets)
        return other

    def cone(self, net, limit):
        """Nets of a net's fan-in cone down to its sources; None beyond the limit."""
        nets = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets or current in ("const0", "const1"):
                continue
            nets.add(current)
            if len(nets) > limit:
                return None
            node = self.logic_nets.get(current)
            if node is not None:
                pending.extend(node[2])
        return nets

    def add_cell(self, name, master, pins):
        if name in self.cells:
            fail(f"{self.label}: instance {name} exists already")
        self.cells[name] = (master, dict(pins))

    def build(self):
        self.drivers = {}
        self.loads = {}
        for bit in self.inputs:
            self._drive(self.port_nets[bit], ("PIN", bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if master.directions[pin] == "output":
                    self._drive(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit in self.outputs:
            self.loads.setdefault(self.port_nets[bit], []).append(("PIN", bit))
        self._order()

    def _drive(self, net, driver):
        if net in ("const0", "const1"):
            fail(f"{self.label}: {driver[0]}/{driver[1]} drives a constant")
        if net in self.drivers:
            other = self.drivers[net]
            fail(f"{self.label}: net {net} has two drivers, {other[0]}/{other[1]} and {driver[0]}/{driver[1]}")
        self.drivers[net] = driver

    def driven(self, net):
        return net in self.drivers or net in ("const0", "const1")

    def _order(self):
        nodes = {}
        for name, (master, pins) in self.cells.items():
            if master.kind != "logic":
                continue
            for pin, function in master.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                inputs = []
                for argument in function.names:
                    if argument not in pins:
                        fail(f"{self.label}: input {argument} of {name} ({master.name}) is unconnected")
                    inputs.append(pins[argument])
                nodes[net] = (name, function, inputs, list(function.names))
        for net, (name, _, inputs, _) in nodes.items():
            for source in inputs:
                if not self.driven(source):
                    fail(f"{self.label}: net {source} at {name} has no driver")
        order = []
        state = {}
        for root in nodes:
            if root in state:
                continue
            stack = [(root, 0)]
            state[root] = 1
            while stack:
                net, position = stack[-1]
                inputs = nodes[net][2]
                if position < len(inputs):
                    stack[-1] = (net, position + 1)
                    source = inputs[position]
                    if source in nodes:
                        if state.get(source) == 1:
                            fail(f"{self.label}: combinational loop through {source}")
                        if source not in state:
                            state[source] = 1
                            stack.append((source, 0))
                    continue
                stack.pop()
                state[net] = 2
                order.append((net, nodes[net][1].function, nodes[net][2]))
        self.order = order
        self.logic_nets = nodes
        self.position = {net: index for index, (net, _, _) in enumerate(order)}

    # ---------------------------------------------------------------

    def source_key(self, net):
        """Name under which a source net draws its random word, or None for logic."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = self.cells[driver[0]][0]
        if master.kind == "flop":
            return driver[0]
        if master.kind in ("box", "gate"):
            return f"{driver[0]}/{driver[1]}"
        return None

    def source_value(self, net, stimulus, held):
        mask = stimulus.mask
        if net in ("const0", "const1"):
            return mask if net == "const1" else 0
        name, pin = self.drivers[net]
        if name == "PIN":
            if held is not None and pin in held:
                return mask if held[pin] else 0
            return stimulus.source(pin)
        master = self.cells[name][0]
        if master.kind != "flop":
            return stimulus.source(f"{name}/{pin}")
        state, inverse, _, _ = master.flop
        sense = stimulus.source(name)
        stored = sense ^ mask if master.polarity else sense
        function = master.functions.get(pin)
        if function is None:
            fail(f"{self.label}: output {pin} of {master.name} has no function")
        arguments = [stored if word == state else stored ^ mask if word == inverse else None
                     for word in function.names]
        if None in arguments:
            fail(f"{self.label}: output {pin} of {master.name} reads more than its state")
        return function.function(*arguments, M=mask)

    def simulate(self, stimulus, held):
        mask = stimulus.mask
        values = {"const0": 0, "const1": mask}
        for net in self.drivers:
            if net not in self.logic_nets:
                values[net] = self.source_value(net, stimulus, held)
        for net, function, inputs in self.order:
            values[net] = function(*[values[source] for source in inputs], M=mask)
        return values

    def support(self, net, limit):
        """Source keys of a net's cone, or None beyond the limit."""
        keys = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current in ("const0", "const1"):
                continue
            seen.add(current)
            node = self.logic_nets.get(current)
            if node is None:
                keys.add(self.source_key(current))
                if len(keys) > limit:
                    return None
            else:
                pending.extend(node[2])
        return keys

    def cone_value(self, net, stimulus, held):
        """Value of one net from its cone alone."""
        values = {}
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            node = self.logic_nets.get(current)
            if node is None:
                values[current] = self.source_value(current, stimulus, held)
                pending.pop()
                continue
            missing = [source for source in node[2] if source not in values]
            if missing:
                pending.extend(missing)
                continue
            values[current] = node[1].function(*[values[source] for source in node[2]], M=stimulus.mask)
            pending.pop()
        return values[net]

    # ---------------------------------------------------------------

    def endpoints(self):
        """Endpoint name -> (instance or PIN, pin, net) of every compared input."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if master.kind == "flop":
                result[f"{name}/D"] = (name, "D", pins.get("D"))
            elif master.kind == "gate":
                for pin in sorted(master.gate_pins):
                    result[f"{name}/{pin}"] = (name, pin, pins.get(pin))
            elif master.kind == "box":
                for pin in master.inputs():
                    if pin not in master.clock_pins:
                        result[f"{name}/{pin}"] = (name, pin, pins.get(pin))
        for bit in self.outputs:
            result[bit] = ("PIN", bit, self.port_nets[bit])
        return result

    def endpoint_values(self, values, mask, endpoints):
        result = {}
        for key, (name, pin, net) in endpoints.items():
            if name != "PIN" and self.cells[name][0].kind == "flop":
                result[key] = self.flop_sense(name, values, mask)
            elif net is None:
                result[key] = None
            else:
                result[key] = values[net]
        return result

    def flop_sense(self, name, values, mask, pin_value=None):
        master, pins = self.cells[name]
        state, inverse, next_state, _ = master.flop
        arguments = []
        for word in next_state.names:
            if word in (state, inverse):
                fail(f"{self.label}: {name} ({master.name}) holds its state through its own function")
            if word not in pins:
                fail(f"{self.label}: input {word} of {name} ({master.name}) is unconnected")
            arguments.append(pin_value(name, word) if pin_value else values[pins[word]])
        stored = next_state.function(*arguments, M=mask)
        return stored ^ mask if master.polarity else stored

    def fanout(self, net, limit):
        """Logic nets driven from a net, and the cells and ports at the end; None beyond the limit."""
        nets = set()
        ends = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                if name == "PIN":
                    ends.add(("PIN", pin))
                    continue
                master, pins = self.cells[name]
                if master.kind != "logic":
                    ends.add(name)
                    continue
                for output in master.outputs():
                    target = pins.get(output)
                    if target is not None and target in self.logic_nets and target not in nets:
                        nets.add(target)
                        pending.append(target)
                        if len(nets) > limit:
                            return None, None
        return nets, ends

    def forced(self, values, mask, moved, value, endpoints):
        """Endpoint values with the pins in moved reading value instead of their net."""
        changed = {}
        pending = []
        ends = set()

        def pin_value(name, pin):
            if (name, pin) in moved:
                return value
            net = self.cells[name][1][pin]
            return changed.get(net, values[net])

        def touch(name, pin):
            if name == "PIN":
                ends.add(pin)
                return
            master, pins = self.cells[name]
            if master.kind != "logic":
                ends.add(name)
                return
            for output in master.outputs():
                target = pins.get(output)
                if target in self.position:
                    heapq.heappush(pending, self.position[target])

        for name, pin in moved:
            touch(name, pin)
        done = set()
        while pending:
            index = heapq.heappop(pending)
            if index in done:
                continue
            done.add(index)
            net = self.order[index][0]
            name, function, _, pin_names = self.logic_nets[net]
            result = function.function(*[pin_value(name, pin) for pin in pin_names], M=mask)
            if result != values[net]:
                changed[net] = result
                for load in self.loads.get(net, []):
                    touch(*load)
        result = {}
        for key, (name, pin, net) in endpoints.items():
            if name == "PIN":
                if ("PIN", pin) in moved:
                    result[key] = value
                elif pin in ends:
                    result[key] = changed.get(net, values[net])
            elif name in ends:
                if self.cells[name][0].kind == "flop":
                    result[key] = self.flop_sense(name, values, mask, pin_value)
                elif net is not None:
                    result[key] = pin_value(name, pin)
        return result

    # ---------------------------------------------------------------

    def clock_nets(self):
        """Nets of the clock trees, from each clock pin back through repeaters and clock gates."""
        nets = set()
        roots = set()
        pending = []
        for name, (master, pins) in self.cells.items():
            for pin in master.clock_pins:
                if pins.get(pin) is not None:
                    pending.append(pins[pin])
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                roots.add(driver[1])
                continue
            master, pins = self.cells[driver[0]]
            if master.kind == "logic" and len(master.inputs()) == 1:
                pending.append(pins[master.inputs()[0]])
            elif master.kind == "gate":
                for pin in master.clock_pins:
                    pending.append(pins[pin])
        return nets, roots

    def clock_root(self, name):
        """Clock input port of a flop, or the first cell on the way that is no repeater."""
        master, pins = self.cells[name]
        clock = [pin for pin in master.clock_pins if pins.get(pin) is not None]
        if not clock:
            return None, f"{name} has no clock"
        net = pins[clock[0]]
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"clock net {net} of {name} has no driver"
            if driver[0] == "PIN":
                return driver[1], None
            cell_master, cell_pins = self.cells[driver[0]]
            if cell_master.kind == "logic" and len(cell_master.inputs()) == 1:
                function = cell_master.functions[driver[1]]
                if function.function(1, M=1) != 1:
                    return None, f"the clock of {name} passes an inverter ({driver[0]})"
                net = cell_pins[cell_master.inputs()[0]]
                continue
            return None, f"the clock of {name} comes from {driver[0]} ({cell_master.name})"

    def is_buffer(self, name):
        master, _ = self.cells[name]
        if master.kind != "logic" or len(master.inputs()) != 1 or len(master.outputs()) != 1:
            return False
        function = master.functions[master.outputs()[0]]
        return function.function(0, M=1) == 0 and function.function(1, M=1) == 1

    def is_tie(self, name):
        master, _ = self.cells[name]
        return master.kind == "logic" and not master.inputs()


# ------------------------------------------------------------------
# Random stimulus
# ------------------------------------------------------------------

# cones of at most this many sources are compared on every assignment
PROOF_SOURCES = 18

SOURCE_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Stimulus:
    """Random words for sources, drawn from their names and the seed.

    Half of the patterns give every bus a mode of its own: uniform, equal
    (every bus in this mode holds the same word, bit by bit), zero, sparse,
    small values or dense. The other half put all buses in one mode, equal in
    a quarter of all patterns, dense or sparse in an eighth each. Equal buses, small
    values and dense bits reach comparators, address decoders and wide ANDs of
    valid bits, which uniform words almost never hit.
    """

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.modes = {}
        self.shared = {}
        self.cache = {}
        self.overall = self._classes("overall")

    def _words(self, key, count):
        generator = random.Random(f"{self.seed}/{key}")
        return [generator.getrandbits(self.width) for _ in range(count)]

    def _classes(self, key):
        """Eight disjoint masks, each holding about an eighth of the patterns."""
        selectors = self._words(f"classes:{key}", 3)
        classes = []
        for index in range(8):
            word = self.mask
            for bit, selector in enumerate(selectors):
                word &= selector if (index >> bit) & 1 else selector ^ self.mask
            classes.append(word)
        return classes

    def _mode(self, group):
        """Masks of the uniform, equal, sparse, small and dense patterns of a bus; zero is the rest."""
        if group not in self.modes:
            own = self._classes(f"mode:{group}")
            overall = self.overall
            apart = overall[0] | overall[1] | overall[2] | overall[3]
            self.modes[group] = ((own[0] | own[1] | own[2]) & apart,
                                 own[3] & apart | overall[4] | overall[5],
                                 own[5] & apart | overall[7],
                                 own[6] & apart,
                                 own[7] & apart | overall[6])
        return self.modes[group]

    def _shared(self, index):
        if index not in self.shared:
            self.shared[index] = self._words(f"shared:{index}", 1)[0]
        return self.shared[index]

    def source(self, key):
        if key in self.cache:
            return self.cache[key]
        plain_key = re.sub(r"\$.*$", "", key) if "/" not in key else key
        match = SOURCE_BIT.match(plain_key)
        group, index = (match.group(1), int(match.group(2))) if match else (plain_key, 0)
        uniform, shared, sparse, small, dense = self._mode(group)
        first, second, third = self._words(f"source:{key}", 3)
        value = (first & uniform) | (self._shared(index) & shared) \
            | (first & second & third & sparse) | (first | second | third) & dense
        if index < 4:
            value |= second & small
        self.cache[key] = value
        return value


class Exhaustive:
    """Every assignment of a few named sources, one pattern each."""

    def __init__(self, keys):
        self.keys = sorted(keys)
        self.width = 1 << len(self.keys)
        self.mask = (1 << self.width) - 1
        self.words = {}
        for index, key in enumerate(self.keys):
            word = ((1 << (1 << index)) - 1) << (1 << index)
            length = 2 << index
            while length < self.width:
                word |= word << length
                length *= 2
            self.words[key] = word

    def source(self, key):
        if key not in self.words:
            fail(f"source {key} is outside the support being proved")
        return self.words[key]


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Floor:
    """Locations of the base's cells and pins, and its net names as the DEF spells them."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.instances = {}
        section = None
        statement = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "NETS":
                    if words[0] == "-":
                        self.nets[layout_reader.plain(words[1])] = words[1]
                    continue
                if section in ("COMPONENTS", "PINS"):
                    statement.extend(words)
                    if statement[-1] == ";":
                        self._statement(section, statement)
                        statement = []
        if not self.cells or not self.nets:
            fail(f"{path} has no COMPONENTS or NETS")

    def _statement(self, section, words):
        if words[0] != "-":
            fail(f"unparsed {section} statement in the DEF: {' '.join(words[:6])}")
        name = layout_reader.plain(words[1])
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (int(words[index + 2]), int(words[index + 3]))
        if section == "COMPONENTS":
            self.cells[name] = location
            self.instances[name] = words[1]
        else:
            self.pins[name] = location

    def where(self, owner):
        """Location of an instance, or of a port given as ('PIN', name)."""
        if isinstance(owner, tuple):
            return self.pins.get(owner[1])
        return self.cells.get(owner)

    def net_name(self, net):
        if net not in self.nets:
            fail(f"net {net} is not in the base DEF")
        return self.nets[net]

    def instance_name(self, name):
        if name == "PIN":
            return name
        if name not in self.instances:
            fail(f"instance {name} is not in the base DEF")
        return self.instances[name]


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def patch_name(prefix, name):
    return prefix + re.sub(r"\W+", "_", name).strip("_")


class Builder:
    """Cone of a net of the new netlist, cut at nets equal to nets of the patched base."""

    def __init__(self, base, new, floor, spares, base_values, new_values, mask, core_clock, inverter,
                 spare_flop, names, patch_nets):
        self.spare_flop = spare_flop
        self.names = names
        self.patch_nets = patch_nets
        self.exclude = set()
        self.base = base
        self.new = new
        self.floor = floor
        self.spares = spares
        self.new_values = new_values
        self.mask = mask
        self.core_clock = core_clock
        self.inverter = inverter
        self.decisions = {}
        self.gates = {}
        self.gate_order = []
        self.nets = {}
        self.inverted = {}
        self.collapsed = 0
        self.cuts = {}
        self.new_registers = []
        self.width = mask.bit_length()
        self.proved = 0
        self.refuted = 0
        self.by_signature = 0
        self._index(base_values)

    def _index(self, values):
        clock_nets, _ = self.base.clock_nets()
        self.candidates = {}
        self.ties = {0: [], 1: []}
        for net, driver in self.base.drivers.items():
            if net in clock_nets or (net not in self.floor.nets and net not in self.patch_nets):
                continue
            value = values[net]
            if value in (0, self.mask):
                if driver[0] != "PIN" and self.base.is_tie(driver[0]):
                    self.ties[1 if value else 0].append(net)
                continue
            inverted = value & 1
            key = value ^ self.mask if inverted else value
            self.candidates.setdefault(key, []).append((net, inverted))

    def _distance(self, net, where):
        driver = self.base.drivers[net]
        location = self.floor.where(driver if driver[0] == "PIN" else driver[0])
        if location is None or where is None:
            return float("inf")
        return abs(location[0] - where[0]) + abs(location[1] - where[1])

    def _match(self, net, value, where):
        """Base net equal to the new net, or to its complement, with its driver nearest to where.

        A match on signatures alone is taken only where both values are
        frequent. Otherwise, and whenever the two cones have few sources, every
        assignment of those sources is tried.
        """
        if value == 0 or value == self.mask:
            wanted = 1 if value else 0
            options = [(base_net, 0) for base_net in self.ties[wanted]] \
                + [(base_net, 1) for base_net in self.ties[1 - wanted]]
        else:
            inverted = value & 1
            key = value ^ self.mask if inverted else value
            options = [(base_net, polarity ^ inverted) for base_net, polarity in self.candidates.get(key, [])]
        options = [option for option in options if option[0] not in self.exclude]
        if not options:
            return None
        options.sort(key=lambda option: (option[1], self._distance(option[0], where), option[0]))
        ones = value.bit_count()
        frequent = min(ones, self.width - ones) >= self.width // 64
        new_support = self.new.support(net, PROOF_SOURCES) if net not in ("const0", "const1") else set()
        for option in options[:8]:
            base_support = self.base.support(option[0], PROOF_SOURCES)
            if new_support is None or base_support is None or len(new_support | base_support) > PROOF_SOURCES:
                if frequent:
                    self.by_signature += 1
                    self.proof = "signatures"
                    return option
                continue
            exhaustive = Exhaustive(new_support | base_support)
            new_value = self.new.cone_value(net, exhaustive, None) if new_support else \
                (exhaustive.mask if net == "const1" else 0)
            base_value = self.base.cone_value(option[0], exhaustive, None)
            if new_value == (base_value ^ exhaustive.mask if option[1] else base_value):
                self.proved += 1
                self.proof = "all inputs"
                return option
            self.refuted += 1
        return None

    # ---------------------------------------------------------------

    def resolve(self, root, where, endpoint):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in self.decisions:
                continue
            decision = self._decide(net, where, endpoint)
            self.decisions[net] = decision
            if decision[0] == "gate":
                master, pins = self.new.cells[decision[1]]
                stack.extend(pins[pin] for pin in master.inputs())
            elif decision[0] == "alias":
                stack.append(decision[1])

    def _decide(self, net, where, endpoint):
        if net in ("const0", "const1"):
            value = self.mask if net == "const1" else 0
        else:
            value = self.new_values[net]
        match = self._match(net, value, where)
        if match:
            self.cuts.setdefault(match, [set(), self.proof])[0].add(endpoint)
            return ("cut", match[0], match[1])
        driver = self.new.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver and no equal base net")
        if driver[0] == "PIN":
            fail(f"input {driver[1]} of the new netlist has no equal net in the base")
        name = driver[0]
        master, pins = self.new.cells[name]
        if master.kind == "logic":
            if self.new.is_buffer(name):
                self.collapsed += 1
                return ("alias", pins[master.inputs()[0]])
            if master.name not in self.spares:
                fail(f"{name} ({master.name}) in the cone of {endpoint} is no spare kind")
            return ("gate", name)
        if master.kind == "flop":
            if name in self.base.cells:
                fail(f"register {name} has a base twin, but no base net equals its output {net}")
            root, problem = self.new.clock_root(name)
            if problem or root != self.core_clock:
                fail(f"new register {name} needs a spare flop, which only the ungated {self.core_clock} "
                     f"clocks: {problem or 'its clock is ' + root}")
            self.new_registers.append(name)
            return ("flop", name)
        fail(f"{name} ({master.name}) drives {net} in the cone of {endpoint} and has no base twin")

    # ---------------------------------------------------------------

    def net(self, new_net):
        """Patch net for a net of the new netlist: a base net or a new one, with its gates."""
        if new_net in self.nets:
            return self.nets[new_net]
        decision = self.decisions[new_net]
        if decision[0] == "cut":
            result = decision[1]
            if decision[2]:
                result = self.invert(decision[1])
        elif decision[0] == "alias":
            result = self.net(decision[1])
        elif decision[0] == "gate":
            name = decision[1]
            master, pins = self.new.cells[name]
            result = self.fresh(patch_name("eco_n", new_net))
            self.nets[new_net] = result
            inputs = {pin: self.net(pins[pin]) for pin in master.inputs()}
            outputs = {pin: result for pin, net in pins.items() if net == new_net}
            self._gate(patch_name("eco_", name), master.name, name, inputs, outputs)
        else:
            name = decision[1]
            result = self.fresh(patch_name("eco_n", new_net))
            self.nets[new_net] = result
            master, pins = self.new.cells[name]
            self.resolve(pins["D"], None, f"{name}/D")
            self._gate(patch_name("eco_", name), self.spare_flop, name,
                       {"D": self.net(pins["D"])}, {"QN": result})
        self.nets[new_net] = result
        return result

    def invert(self, net):
        """Output of a spare inverter on a net, one for each net."""
        if net not in self.inverted:
            output = self.fresh(patch_name("eco_inv_", net) + "_n")
            self._gate(patch_name("eco_inv_", net), self.inverter, "inverter of a complement",
                       {"A": net}, {"Y": output})
            self.inverted[net] = output
        return self.inverted[net]

    def fresh(self, stem):
        name, count = stem, 1
        while name in self.names or name in self.base.cells or name in self.base.drivers:
            count += 1
            name = f"{stem}_{count}"
        self.names.add(name)
        return name

    def fork(self):
        """Empty patch on the same base index, to price a candidate."""
        other = copy.copy(self)
        other.decisions, other.gates, other.gate_order = {}, {}, []
        other.nets, other.inverted, other.cuts, other.new_registers = {}, {}, {}, []
        other.names = set(self.names)
        return other

    def _gate(self, name, master, source, inputs, outputs):
        name = self.fresh(name)
        gate = {"name": name, "master": master, "source": source, "inputs": inputs, "outputs": outputs}
        self.gates[name] = gate
        self.gate_order.append(name)


def reconnection_point(base, name, pin, net):
    """Walk back from an endpoint pin through buffers that feed nothing else, such as hold buffers."""
    while net is not None:
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "PIN" or not base.is_buffer(driver[0]):
            break
        if len(base.loads.get(net, [])) != 1:
            break
        name = driver[0]
        master, pins = base.cells[name]
        pin = master.inputs()[0]
        net = pins[pin]
    return name, pin, net


def driver_text(model, net):
    driver = model.drivers.get(net)
    if driver is None:
        return "none"
    if driver[0] == "PIN":
        return f"port {driver[1]}"
    return f"{driver[0]}/{driver[1]} ({model.cells[driver[0]][0].name})"


# ------------------------------------------------------------------
# Rectification
# ------------------------------------------------------------------

# limits of the search for a net whose loads can take a new function
CONE_LIMIT = 4000
FANOUT_LIMIT = 20000
PAIR_LIMIT = 200000
TRIES = 300
ROUNDS = 300


def spare_with(masters, names, truth):
    """Two-input spare master of the given function."""
    for name in sorted(names):
        master = masters[name]
        inputs = master.inputs()
        if len(inputs) != 2 or len(master.outputs()) != 1:
            continue
        function = master.functions[master.outputs()[0]]
        if all(function.function(*[(first, second)[inputs.index(pin)] for pin in function.names], M=1)
               == truth(first, second) for first in (0, 1) for second in (0, 1)):
            return name
    fail(f"no spare master of two inputs computes {truth.__doc__ or 'the needed function'}")


class Patcher:
    """Patch grown step by step on a copy of the base until no endpoint differs.

    Each step moves the loads of one net, or a single load, of the patched
    base (the point) onto a new function: a net of the new netlist, its
    complement, or the point ORed or ANDed with such a net, built from spares
    above the cut. Flipping the point in simulation shows on which patterns
    each endpoint below it follows the point, so a function is taken only
    where it mends at least one changed endpoint on every pattern and leaves
    every other endpoint as it was. The one that mends most endpoints wins,
    then the one with fewest gates and moved loads. Where no point is found,
    each changed endpoint takes its own cone from the new netlist.
    """

    def __init__(self, base, new, floor, masters, logic_spares, spare_flop, inverter, stimulus, held, skipped,
                 core_clock):
        self.base = base
        self.new = new
        self.floor = floor
        self.masters = masters
        self.logic_spares = logic_spares
        self.spare_flop = spare_flop
        self.inverter = inverter
        self.nor = spare_with(masters, logic_spares, lambda first, second: 1 - (first | second))
        self.nand = spare_with(masters, logic_spares, lambda first, second: 1 - (first & second))
        self.stimulus = stimulus
        self.mask = stimulus.mask
        self.held = held
        self.core_clock = core_clock
        self.patched = base.copy("patched base")
        self.new_values = new.simulate(stimulus, held)
        self.new_free = new.simulate(stimulus, None)
        self.new_points = {key: point for key, point in new.endpoints().items() if not skipped(key)}
        self.skipped = skipped
        self.gates = {}
        self.reconnections = {}
        self.names = set()
        self.patch_nets = set()
        self.steps = []
        self.cuts = {}
        self.fixed_by = {}
        self.counts = {"collapsed": 0, "proved": 0, "refuted": 0, "by_signature": 0, "tried": 0}

    def changed(self):
        points = {key: point for key, point in self.patched.endpoints().items() if not self.skipped(key)}
        common = {key: point for key, point in points.items() if key in self.new_points}
        values = self.patched.simulate(self.stimulus, self.held)
        old = self.patched.endpoint_values(values, self.mask, common)
        new = self.new.endpoint_values(self.new_values, self.mask,
                                       {key: self.new_points[key] for key in common})
        return points, values, old, new, sorted(key for key in common if old[key] != new[key])

    def run(self):
        for _ in range(ROUNDS):
            points, values, old, new, changed = self.changed()
            if not self.steps:
                self.first = (points, changed)
            if not changed:
                return
            free = self.patched.simulate(self.stimulus, None)
            builder = Builder(self.patched, self.new, self.floor, self.logic_spares, free, self.new_free,
                              self.mask, self.core_clock, self.inverter, self.spare_flop, self.names,
                              self.patch_nets)
            choice = self.search(builder, points, values, old, new, changed)
            if choice:
                self.apply(builder, *choice)
            else:
                for key in changed:
                    name, pin, net = reconnection_point(self.patched, *points[key])
                    where = self.floor.where(("PIN", pin) if name == "PIN" else name)
                    self.apply(builder, (None, "net", self.new_points[key][2], 0), {(name, pin)}, [key], where)
        fail(f"endpoints still differ after {ROUNDS} steps")

    # ---------------------------------------------------------------

    def search(self, builder, points, values, old, new, changed):
        """Best point and function for one step: most endpoints mended, then fewest gates."""
        mask = self.mask
        clock_nets, _ = self.patched.clock_nets()
        instances = {}
        for key, (name, pin, _) in points.items():
            instances.setdefault(("PIN", pin) if name == "PIN" else name, []).append(key)
        changed_set = set(changed)

        # points: nets of the base cones and the pins that read them
        new_cones = {}
        where_found = {}
        for key in changed:
            base_cone = self.patched.cone(points[key][2], CONE_LIMIT)
            new_cone = self.new.cone(self.new_points[key][2], CONE_LIMIT)
            if base_cone is None or new_cone is None:
                continue
            new_cones[key] = new_cone | {"const0", "const1"}
            for net in base_cone:
                if net in clock_nets or net not in self.patched.drivers:
                    continue
                where_found.setdefault(("net", net), set()).add(key)
                for load in self.patched.loads.get(net, []):
                    name = load[0]
                    reads_cone = name != "PIN" and self.patched.cells[name][0].kind == "logic" and any(
                        self.patched.cells[name][1].get(output) in base_cone
                        for output in self.patched.cells[name][0].outputs())
                    if reads_cone or (name, load[1]) == (points[key][0], points[key][1]):
                        where_found.setdefault(("pin",) + load, set()).add(key)

        # each point flipped, for the patterns on which every endpoint below it sees the flip
        found = []
        for point, keys in where_found.items():
            if point[0] == "net":
                net = point[1]
                moved = frozenset(self.patched.loads.get(net, []))
            else:
                moved = frozenset([point[1:]])
                net = self.patched.port_nets[point[2]] if point[1] == "PIN" \
                    else self.patched.cells[point[1]][1][point[2]]
            # A port keeps its net in the netlist and the layout, so a
            # changed output is mended at the input of its port buffer.
            if not moved or any(name == "PIN" for name, _ in moved):
                continue
            ends = set()
            for name, pin in moved:
                if name == "PIN":
                    ends.add(("PIN", pin))
                    continue
                ends.add(name)
                master, pins = self.patched.cells[name]
                if master.kind == "logic":
                    for output in master.outputs():
                        if pins.get(output) is not None:
                            below = self.patched.fanout(pins[output], FANOUT_LIMIT)[1]
                            if below is None:
                                ends = None
                                break
                            ends |= below
                if ends is None:
                    break
            if ends is None:
                continue
            keys_below = {key for end in ends for key in instances.get(end, []) if key in old}
            flipped = self.patched.forced(values, mask, moved, values[net] ^ mask,
                                          {key: points[key] for key in keys_below})
            seen = {key: old[key] ^ flipped.get(key, old[key]) for key in keys_below}
            targets = sorted(key for key in keys_below if key in changed_set and key in new_cones
                             and (old[key] ^ new[key]) & ~seen[key] == 0)
            if not targets:
                continue
            others = [seen[key] for key in sorted(keys_below) if key not in changed_set and seen[key]]
            operands = set()
            for key in targets:
                operands |= new_cones[key]
            for operand in sorted(operands):
                operand_value = self.new_value(operand)
                for kind, polarity, change in (
                        ("net", 0, operand_value ^ values[net]),
                        ("net", 1, operand_value ^ values[net] ^ mask),
                        ("or", 0, operand_value & ~values[net]),
                        ("and", 0, values[net] & ~operand_value)):
                    mended = [key for key in targets if change & seen[key] == old[key] ^ new[key]]
                    if not mended or any(change & seen_other for seen_other in others):
                        continue
                    found.append((len(mended), point, moved, (net, kind, operand, polarity), mended))

        # the candidates that mend most, priced by building them
        if not found:
            return None
        found.sort(key=lambda item: (-item[0], item[3][1] != "net", len(item[2]), str(item[1]), str(item[3])))
        best = None
        for count, point, moved, candidate, mended in found[:TRIES]:
            if best and count < len(best[2]):
                break
            self.counts["tried"] += 1
            trial = builder.fork()
            trial.exclude = self._excluded(candidate[0], moved)
            if candidate[1] != "net" and candidate[0] in trial.exclude:
                continue
            driver = self.patched.drivers.get(candidate[0])
            where = self.floor.where(driver if driver and driver[0] == "PIN" else driver[0] if driver else None)
            try:
                self.build(trial, candidate, where, "trial")
            except EcoError:
                continue
            cost = (len(trial.gates), len(moved))
            if best is None or (len(mended), tuple(-value for value in cost)) > \
                    (len(best[2]), tuple(-value for value in best[4])):
                best = (candidate, set(moved), sorted(mended), where, cost)
        return best[:4] if best else None

    def _excluded(self, net, moved):
        """Nets below the moved loads, which the new function must not read."""
        excluded = set()
        for name, pin in moved:
            if name == "PIN" or self.patched.cells[name][0].kind != "logic":
                continue
            master, pins = self.patched.cells[name]
            for output in master.outputs():
                target = pins.get(output)
                if target is not None:
                    excluded.add(target)
                    excluded |= self.patched.fanout(target, FANOUT_LIMIT)[0] or set()
        return excluded

    def new_value(self, net):
        if net in ("const0", "const1"):
            return self.mask if net == "const1" else 0
        return self.new_values[net]

    def value(self, candidate, values):
        net, kind, operand, polarity = candidate
        if kind == "net":
            return self.new_value(operand) ^ (self.mask if polarity else 0)
        if kind == "or":
            return values[net] | self.new_value(operand)
        return values[net] & self.new_value(operand)

    def build(self, builder, candidate, where, label):
        """Net of the patch that carries the candidate's function."""
        net, kind, operand, polarity = candidate
        builder.resolve(operand, where, label)
        result = builder.net(operand)
        if kind == "net":
            return builder.invert(result) if polarity else result
        master = self.nor if kind == "or" else self.nand
        inputs = self.masters[master].inputs()
        output = builder.fresh(patch_name("eco_n", f"{kind}_{net}"))
        builder._gate(patch_name("eco_", f"{kind}_{net}"), master, f"{kind.upper()} onto {net}",
                      {inputs[0]: net, inputs[1]: result}, {self.masters[master].outputs()[0]: output})
        return builder.invert(output)

    # ---------------------------------------------------------------

    def apply(self, builder, candidate, moved, fixed, where):
        point = candidate[0]
        builder.exclude = self._excluded(point, moved)
        net = self.build(builder, candidate, where, fixed[0])
        done = set()
        while len(done) < len(builder.new_registers):
            for name in list(builder.new_registers):
                if name not in done:
                    done.add(name)
                    register_net = self.new.cells[name][1]["D"]
                    builder.resolve(register_net, None, f"{name}/D")
                    builder.net(register_net)

        # gates into the patched base
        for name in builder.gate_order:
            gate = builder.gates[name]
            self.gates[name] = gate
            master = self.masters[gate["master"]]
            pins = dict(gate["inputs"])
            pins.update(gate["outputs"])
            if master.kind == "flop":
                pins.update({pin: "const0" for pin in master.inputs()
                             if pin not in pins and pin not in master.clock_pins})
                self.patched.add_cell(gate["source"], master, pins)
            else:
                self.patched.add_cell(name, master, pins)
            self.patch_nets.update(gate["outputs"].values())

        # loads onto the new net
        for name, pin in sorted(moved):
            if name == "PIN":
                self.reconnections.setdefault(("PIN", pin), self.patched.port_nets[pin])
                self.patched.port_nets[pin] = net
                continue
            if name in self.gates:
                self.gates[name]["inputs"][pin] = net
            elif (name, pin) not in self.reconnections:
                self.reconnections[(name, pin)] = self.patched.cells[name][1][pin]
            master, pins = self.patched.cells[name]
            pins = dict(pins)
            pins[pin] = net
            self.patched.cells[name] = (master, pins)
        self.patched.build()

        for key, (users, proof) in builder.cuts.items():
            self.cuts.setdefault(key, [set(), proof])[0].update(users)
        for key in ("collapsed", "proved", "refuted", "by_signature"):
            self.counts[key] += getattr(builder, key)
        builder.cuts = {}
        builder.collapsed = builder.proved = builder.refuted = builder.by_signature = 0
        for key in fixed:
            self.fixed_by[key] = len(self.steps)
        self.steps.append({"point": point, "kind": candidate[1], "net": net, "polarity": candidate[3],
                           "loads": sorted(moved), "fixed": fixed, "gates": len(builder.gate_order)})
        builder.gates, builder.gate_order = {}, []


# ------------------------------------------------------------------
# Patched base
# ------------------------------------------------------------------

def apply_patch(base, patch, masters, spares, spare_flop):
    """Copy of the base model with the patch's gates and reconnections."""
    patched = base.copy("patched base")
    plain = layout_reader.plain
    for gate in patch["gates"]:
        master = masters.get(gate["master"])
        if master is None:
            fail(f"patch gate {gate['name']} has the unknown master {gate['master']}")
        if gate["master"] not in spares:
            fail(f"patch gate {gate['name']} has the master {gate['master']}, which is no spare kind")
        pins = {pin: plain(net) for pin, net in list(gate["inputs"].items()) + list(gate["outputs"].items())}
        if master.kind == "flop":
            if gate["master"] != spare_flop:
                fail(f"patch gate {gate['name']} is a flop other than the spare flop")
            pins.update({pin: "const0" for pin in master.inputs()
                         if pin not in pins and pin not in master.clock_pins})
            patched.add_cell(gate["source"], master, pins)
        else:
            patched.add_cell(gate["name"], master, pins)
    for change in patch["reconnections"]:
        name, pin, net = plain(change["instance"]), change["pin"], plain(change["net"])
        if name == "PIN":
            if pin not in patched.port_nets:
                fail(f"reconnection of the unknown port {pin}")
            patched.port_nets[pin] = net
            continue
        if name not in patched.cells:
            fail(f"reconnection of the unknown instance {name}")
        master, pins = patched.cells[name]
        if pin not in pins:
            fail(f"reconnection of {name}/{pin}, which is not connected in the base")
        pins = dict(pins)
        pins[pin] = net
        patched.cells[name] = (master, pins)
    patched.build()
    return patched


def compare(first, first_values, second, second_values, mask, skipped):
    """Endpoint names whose values differ, and the second's endpoints that the first lacks."""
    first_points = {key: value for key, value in first.endpoints().items() if not skipped(key)}
    second_points = {key: value for key, value in second.endpoints().items() if not skipped(key)}
    missing = sorted(set(second_points) - set(first_points))
    common = {key: first_points[key] for key in second_points if key in first_points}
    ours = first.endpoint_values(first_values, mask, common)
    theirs = second.endpoint_values(second_values, mask, {key: second_points[key] for key in common})
    differing = sorted(key for key in common if ours[key] != theirs[key])
    return differing, missing, len(common)


def check_patch(base, new, patch, masters, spares, spare_flop, stimulus, held, skipped, reference=None):
    patched = apply_patch(base, patch, masters, spares, spare_flop)
    patched_values = patched.simulate(stimulus, held)
    problems = []
    compared = 0
    for label, model in (("new netlist", new), ("reference netlist", reference)):
        if model is None:
            continue
        values = model.simulate(stimulus, held)
        differing, missing, count = compare(patched, patched_values, model, values,
                                            stimulus.mask, skipped)
        compared = max(compared, count)
        for key in missing:
            problems.append(f"{key} of the {label} has no twin in the patched base")
        for key in differing:
            problems.append(f"{key} differs between the patched base and the {label}")
    if problems:
        shown = "\n  ".join(problems[:20])
        more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
        fail(f"the patched base does not match, problems: {len(problems)}\n  {shown}{more}")
    return compared


# ------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------

LOW = "1'b0"
INSTANCE_HEAD = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def write_netlist(path, base_path, patch, masters, core_clock, scan_enable):
    """Base netlist text with the patch's reconnections made and its gates and wires added."""
    with open(base_path) as handle:
        text = handle.read()
    vectors = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+\[[^\]]+\]\s*(\S+)\s*;", text, re.M))

    def spelled(net):
        net = layout_reader.plain(net)
        bit = re.match(r"^([A-Za-z_][\w$]*)\[\d+\]$", net)
        if re.match(r"^[A-Za-z_][\w$]*$", net) or (bit and bit.group(1) in vectors):
            return net
        return f"\\{net} "

    changes = {}
    for change in patch["reconnections"]:
        if change["instance"] == "PIN":
            fail(f"the netlist cannot be written with port {change['pin']} moved to another net")
        changes.setdefault(layout_reader.plain(change["instance"]), []).append(change)
    statements = text.split(";")
    first = None
    for index, statement in enumerate(statements):
        head = INSTANCE_HEAD.match(statement)
        if head and first is None and not statement.lstrip().startswith(("module", "input", "output", "wire")):
            first = index
        if not head or layout_reader.plain(head.group(1)) not in changes:
            continue
        for change in changes.pop(layout_reader.plain(head.group(1))):
            statement = _reconnect(statement, change["pin"], spelled(change["net"]))
        statements[index] = statement
    if changes:
        fail(f"reconnected instances missing from the base netlist: {', '.join(sorted(changes))}")
    if first is None:
        fail(f"{base_path} has no instance")
    nets = sorted({net for gate in patch["gates"] for net in gate["outputs"].values()})
    statements[first] = "\n" + "\n".join(f" wire {spelled(net)};" for net in nets) + statements[first]
    text = ";".join(statements)

    added = []
    for gate in patch["gates"]:
        pins = dict(gate["inputs"])
        pins.update(gate["outputs"])
        if masters[gate["master"]].kind == "flop":
            pins.setdefault("CLK", core_clock)
            pins.setdefault("SE", scan_enable)
            pins.setdefault("SI", "const0")
        connections = ",\n    ".join(f".{pin}({spelled(net) if net != 'const0' else LOW})"
                                      for pin, net in sorted(pins.items()))
        added.append(f" {gate['master']} {spelled(gate['name'])} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def _reconnect(statement, pin, net):
    bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
    name, bit = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
    match = re.search(r"\.%s\s*\(" % re.escape(name), statement)
    if not match:
        fail(f"pin {pin} not found in the base netlist's statement {statement.strip()[:60]}")
    depth, cursor = 1, match.end()
    while depth:
        if statement[cursor] == "(":
            depth += 1
        elif statement[cursor] == ")":
            depth -= 1
        cursor += 1
    inner = statement[match.end():cursor - 1]
    if bit is None:
        inner = net
    else:
        items = inner.split(",")
        if len(items) <= bit:
            fail(f"bus pin {pin} is wider than its connection")
        position = len(items) - 1 - bit
        items[position] = re.sub(r"\\\S+\s|[^\s{},]+", lambda _: net.replace("\\", "\\\\"), items[position],
                                 count=1)
        inner = ",".join(items)
    return statement[:match.end()] + inner + statement[cursor - 1:]


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_patch(path, patch):
    """JSON with one gate or reconnection a line, so that a line can be edited or dropped."""
    lines = ["{"]
    for key in ("base", "new", "spare_group"):
        lines.append(f"  {json.dumps(key)}: {json.dumps(patch[key])},")
    for key in ("gates", "reconnections"):
        items = [json.dumps(item) for item in patch[key]]
        lines.append(f"  {json.dumps(key)}: [")
        lines.extend(f"    {item}{',' if index + 1 < len(items) else ''}" for index, item in enumerate(items))
        lines.append("  ]," if key == "gates" else "  ]")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_patch(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as handle:
            patch = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    for key in ("gates", "reconnections"):
        if not isinstance(patch.get(key), list):
            fail(f"{path} has no list {key}")
    return patch


def table(rows, indent="  "):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return [indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in rows]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def parse_held(words):
    held = {}
    for word in words:
        match = re.match(r"^([\w\[\]]+)=([01])$", word)
        if not match:
            fail(f"--hold takes PORT=0 or PORT=1, not {word!r}")
        held[match.group(1)] = int(match.group(2))
    return held


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def match_register_names(base, other):
    """Give a register of other the name of its base twin where only the mapped-cell suffix differs."""
    def stem(name):
        return REGISTER_SUFFIX.sub("", name)

    base_flops = {}
    for name, (master, _) in base.cells.items():
        if master.kind == "flop":
            base_flops.setdefault(stem(name), []).append(name)
    renamed = []
    for name, (master, pins) in list(other.cells.items()):
        if master.kind != "flop" or name in base.cells:
            continue
        twins = [twin for twin in base_flops.get(stem(name), []) if twin not in other.cells]
        if len(twins) == 1:
            other.cells[twins[0]] = other.cells.pop(name)
            renamed.append((name, twins[0]))
    if renamed:
        other.build()
    return renamed


def read_model(label, path, top):
    try:
        design = layout_reader.read_netlist(path, top)
    except layout_reader.CheckError as error:
        fail(f"{label}: {error}")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="layout settings holding spare_group")
    parser.add_argument("--list-spares", action="store_true", help="print the spare masters and stop")
    parser.add_argument("--base", help="base netlist, as the router wrote it")
    parser.add_argument("--def", dest="def_path", help="base DEF")
    parser.add_argument("--new", help="new netlist, synthesized onto the spare masters")
    parser.add_argument("--reference", help="new netlist of the normal synthesis, also compared in the check")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", default="pallene_rvs")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 in function mode")
    parser.add_argument("--skip-port", action="append", default=[], help="output bus left out of the compare")
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-gates", type=int, default=400)
    parser.add_argument("--patch", help="JSON patch to write")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--check", help="JSON patch to check against the netlists, instead of making one")
    parser.add_argument("--netlist", help="patched base netlist to write")
    parser.add_argument("--scan-enable", default="scan_en", help="input that a spare flop's SE pin reads")
    args = parser.parse_args()

    group = read_spare_group(args.settings)
    if args.list_spares:
        print(" ".join(group))
        return
    for option in ("base", "def_path", "new", "liberty"):
        if not getattr(args, option):
            fail(f"--{option.replace('_path', '')} is required")
    if not args.check and not (args.patch and args.report):
        fail("--patch and --report are required to make a patch")
    started = time.time()

    # netlists and cells
    designs = {"base": read_model("base", args.base, args.top),
               "new": read_model("new", args.new, args.top)}
    if args.reference:
        designs["reference"] = read_model("reference", args.reference, args.top)
    wanted = set(group)
    for design in designs.values():
        wanted.update(cell["master"] for cell in design.cells.values())
    masters = read_liberty(args.liberty, wanted)
    for master in group:
        if master not in masters:
            fail(f"spare master {master} is not in the Liberty files")
    spare_flops = [master for master in group if masters[master].kind == "flop"]
    inverters = [master for master in group if masters[master].kind == "logic"
                 and len(masters[master].inputs()) == 1
                 and masters[master].functions[masters[master].outputs()[0]].function(0, M=1) == 1]
    if len(spare_flops) != 1 or not inverters:
        fail("spare_group needs one flop master and an inverter")
    spare_flop, inverter = spare_flops[0], inverters[0]
    logic_spares = {master for master in group if masters[master].kind == "logic"}

    base = Model("base", designs["base"], masters)
    new = Model("new netlist", designs["new"], masters)
    reference = Model("reference", designs["reference"], masters) if "reference" in designs else None
    del designs

    # A register keeps its name across the two syntheses, but the suffix of
    # its mapped cell follows the reset or enable form that synthesis found.
    for model in (new, reference):
        if model is not None:
            for name, twin in match_register_names(base, model):
                print(f"{model.label}: register {name} taken as its base twin {twin}")

    # combinational gates of the new netlist on spare masters alone
    foreign = sorted((master.name, name) for name, (master, _) in new.cells.items()
                     if master.kind == "logic" and master.name not in logic_spares and not new.is_tie(name))
    if foreign:
        kinds = sorted({master for master, _ in foreign})
        fail(f"gates of the new netlist outside the spare group: {len(foreign)}, of "
             f"{', '.join(kinds)} (first {foreign[0][1]})")

    held = parse_held(args.hold)
    for bit in held:
        if bit not in base.inputs:
            fail(f"held port {bit} is not an input of the base")

    def skipped(key):
        return any(key == port or key.startswith(port + "[") for port in args.skip_port)

    base_def = Floor(args.def_path)
    spares = set(logic_spares) | {spare_flop}

    if args.check:
        patch = read_patch(args.check)
        check = Stimulus(args.seed + 1, args.patterns)
        compared = check_patch(base, new, patch, masters, spares, spare_flop, check, held, skipped, reference)
        if args.netlist:
            write_netlist(args.netlist, args.base, patch, masters, args.core_clock, args.scan_enable)
        print(f"PASS eco patch check: {args.check} makes all {compared} endpoints of the base equal to the "
              f"new netlist's ({args.patterns} patterns, seed {args.seed + 1})")
        return

    # scan flops take D in function mode
    stimulus = Stimulus(args.seed, args.patterns)
    base_values = base.simulate(stimulus, held)
    for name, (master, pins) in base.cells.items():
        if master.kind == "flop" and pins.get("D") is not None:
            if base.flop_sense(name, base_values, stimulus.mask) != base_values[pins["D"]]:
                fail(f"{name} does not take its D pin in function mode (check --hold)")
    del base_values

    patcher = Patcher(base, new, base_def, masters, logic_spares, spare_flop, inverter, stimulus, held, skipped,
                      args.core_clock)
    patcher.run()
    points, changed = patcher.first

    # patch in the DEF's names
    def def_net(net):
        return base_def.net_name(net) if net in base.drivers else net

    gates = []
    for gate in patcher.gates.values():
        gate = dict(gate)
        gate["inputs"] = {pin: def_net(net) for pin, net in gate["inputs"].items()}
        gates.append(gate)
    final_nets = {}
    for (name, pin), old_net in patcher.reconnections.items():
        net = patcher.patched.port_nets[pin] if name == "PIN" else patcher.patched.cells[name][1][pin]
        final_nets[(name, pin)] = (old_net, net)
    reconnections = [{"instance": base_def.instance_name(name), "pin": pin, "net": def_net(net),
                      "old_net": def_net(old_net)}
                     for (name, pin), (old_net, net) in sorted(final_nets.items()) if old_net != net]
    if len(gates) > args.max_gates:
        fail(f"the patch needs {len(gates)} gates, more than --max-gates {args.max_gates}")
    patch = {"base": args.base, "new": args.new, "spare_group": group,
             "gates": gates, "reconnections": reconnections}
    write_patch(args.patch, patch)

    # the written patch, read back and checked on other patterns
    check = Stimulus(args.seed + 1, args.patterns)
    compared = check_patch(base, new, read_patch(args.patch), masters, spares, spare_flop, check, held,
                           skipped, reference)
    if args.netlist:
        write_netlist(args.netlist, args.base, patch, masters, args.core_clock, args.scan_enable)
    elapsed = time.time() - started

    # report
    lines = ["ECO patch", "",
             f"base netlist      {args.base}",
             f"base DEF          {args.def_path}",
             f"new netlist       {args.new}"]
    if args.reference:
        lines.append(f"reference         {args.reference}")
    lines += [f"patterns          {args.patterns}, seed {args.seed} for the patch and {args.seed + 1} for the check",
              f"held in function  {', '.join(f'{bit}={value}' for bit, value in sorted(held.items())) or 'none'}"]

    rows = [("endpoint", "old driver", "new driver", "step")]
    final_points = patcher.patched.endpoints()
    for key in changed:
        rows.append((key, driver_text(base, points[key][2]), driver_text(patcher.patched, final_points[key][2]),
                     patcher.fixed_by.get(key, "-")))
    lines += ["", f"Changed endpoints ({len(changed)} of {len(points)})", ""] + table(rows)

    rows = [("step", "moved net", "old driver", "new function", "loads", "endpoints", "gates")]
    for index, step in enumerate(patcher.steps):
        point = step["point"]
        moved = def_net(point) if point else "endpoint pin"
        if point and len(step["loads"]) == 1:
            moved = "/".join(step["loads"][0])
        old_driver = driver_text(base, point) if point in base.drivers else "-"
        new_driver = def_net(step["net"])
        if step["net"] in patcher.patch_nets:
            driver = next(gate for gate in patcher.gates.values() if step["net"] in gate["outputs"].values())
            new_driver = f"{driver['name']} ({driver['master']})"
        function = {"net": new_driver + (" inverted" if step["polarity"] else ""),
                    "or": f"{moved} OR ({new_driver})", "and": f"{moved} AND ({new_driver})"}[step["kind"]]
        rows.append((index, moved, old_driver, function, len(step["loads"]), len(step["fixed"]), step["gates"]))
    lines += ["", f"Steps ({len(patcher.steps)})", ""] + table(rows)

    counts = {}
    for gate in gates:
        counts[gate["master"]] = counts.get(gate["master"], 0) + 1
    lines += ["", f"Gates by master ({len(gates)})", ""]
    if counts:
        lines += table([("master", "gates", "in a group")]
                       + [(master, count, group[master]) for master, count in sorted(counts.items())]
                       + [("total", len(gates), "")])
        groups = max((-(-count // group[master]), master) for master, count in counts.items())
        lines += ["", f"  spare groups needed: at least {groups[0]}, for {groups[1]}"]

    cut_rows = [("base net", "polarity", "driver", "equal on", "endpoints")]
    for (net, inverted), (users, proof) in sorted(patcher.cuts.items()):
        cut_rows.append((def_net(net), "complement" if inverted else "true", driver_text(patcher.patched, net),
                         proof, len(users)))
    lines += ["", f"Cut nets ({len(cut_rows) - 1})", ""]
    if len(cut_rows) > 1:
        lines += table(cut_rows)
    lines += ["", "Check", "",
              f"  reconnections                 {len(reconnections)}",
              f"  candidate points simulated    {patcher.counts['tried']}",
              f"  cuts proved on all inputs     {patcher.counts['proved']}",
              f"  cuts taken on signatures      {patcher.counts['by_signature']}",
              f"  signature matches refuted     {patcher.counts['refuted']}",
              f"  buffers left out              {patcher.counts['collapsed']}",
              f"  endpoints equal after patch   {compared}"
              f"{', also to the reference' if args.reference else ''} (seed {args.seed + 1})",
              f"  time                          {elapsed:.1f} s", ""]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"PASS eco patch: {len(changed)} changed endpoints, {len(gates)} gates, {len(reconnections)} "
          f"reconnections, {len(cut_rows) - 1} cut nets, in {args.patch}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"FAIL eco patch: {error}")
        sys.exit(1)
