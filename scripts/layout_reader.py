# ------------------------------------------------------------------
# layout_reader.py
# LEF, DEF and netlist readers for the checks
# ------------------------------------------------------------------

import fnmatch
import gzip
import os
import re


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

FLOP_MASTER = re.compile(r"^(S?DFF|SDF)")
LATCH_MASTER = re.compile(r"^(DHL|DLL)")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
GATE_MASTER = re.compile(r"^ICG")


def vt_flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else None


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.layer_type = {}
        self.vias = {}
        self.sites = {}
        self.grid_um = None
        self.database_units = None

    def read(self, path):
        with open_text(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[0] == "MANUFACTURINGGRID":
                self.grid_um = float(words[1])
            elif words[0] == "DATABASE" and len(words) > 2:
                self.database_units = int(words[2])
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) > 1 and words[-1] != ";":
                index = self._via(lines, index, words[1])
            elif words[0] in ("VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                index = self._skip(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) > 1:
                index = self._macro(lines, index, words[1])
            elif words[0] == "SITE" and len(words) > 1:
                index = self._site(lines, index, words[1])

    def _skip(self, lines, index, name):
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            index += 1
        return index + 1

    def _site(self, lines, index, name):
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        return index

    def _layer(self, lines, index, name):
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "TYPE":
                self.layer_type[name] = words[1]
        if name not in self.layers:
            self.layers.append(name)
        return index

    def _via(self, lines, index, name):
        layers = set()
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layers.add(words[1])
        self.vias[name] = layers
        return index

    def _macro(self, lines, index, name):
        macro = {"class": None, "width": 0.0, "height": 0.0, "pins": {}}
        pin = None
        depth_obs = False
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if depth_obs:
                if words == ["END"]:
                    depth_obs = False
                continue
            if words[0] == "OBS":
                depth_obs = True
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
        self.macros[name] = macro
        return index

    def master(self, name):
        if name not in self.macros:
            raise CheckError(f"master {name} is in no LEF given")
        return self.macros[name]

    def is_block(self, name):
        return self.master(name)["class"].startswith("BLOCK")

    def is_filler(self, name):
        kind = self.master(name)["class"]
        return kind.startswith("CORE") and any(w in kind for w in ("SPACER", "WELLTAP", "ENDCAP"))

    def is_standard(self, name):
        kind = self.master(name)["class"]
        return kind.startswith("CORE") and not self.is_filler(name)

    def area(self, name):
        macro = self.master(name)
        return macro["width"] * macro["height"]

    def direction(self, master, pin):
        pins = self.master(master)["pins"]
        if pin not in pins:
            raise CheckError(f"pin {pin} is not on master {master}")
        return pins[pin]["direction"]


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    if not lef.macros:
        raise CheckError("no MACRO in the LEF files given")
    return lef


# ------------------------------------------------------------------
# Connectivity shared by DEF and netlist
# ------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        self.net_layers = {}
        self.net_vias = {}
        self.vias = {}
        self.routed = False

    def connect(self, net, cell, pin):
        self.nets.setdefault(net, []).append((cell, pin))

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no ROW, so the core is unknown")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise CheckError(f"unknown orientation {orient}")


def footprint(cell, lef, units):
    macro = lef.master(cell["master"])
    width = round(macro["width"] * units)
    height = round(macro["height"] * units)
    if cell["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def def_statements(path):
    section = None
    tokens = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END" and len(words) >= 2:
                yield section, ["END", words[1]]
                section = None
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        if section is None and tokens[0] in (
                                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                            section = tokens[0]
                            yield None, tokens
                        else:
                            yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"{path} ends inside a statement")


def points(tokens, start):
    result = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        result.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return result, index


def read_def(path, lef, connectivity=True, routing=False):
    design = Design()
    seen_end = False
    for section, tokens in def_statements(path):
        head = tokens[0]
        if head == "END":
            if tokens[1] == "DESIGN":
                seen_end = True
            continue
        if section is None:
            if head == "DESIGN":
                design.name = tokens[1]
            elif head == "UNITS":
                design.units = int(tokens[3])
            elif head == "DIEAREA":
                corners, _ = points(tokens, 1)
                xs = [int(x) for x, _ in corners]
                ys = [int(y) for _, y in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(_row(tokens, lef))
            continue
        if head != "-":
            raise CheckError(f"unparsed line in {section} of {path}: {' '.join(tokens[:8])}")
        if section == "COMPONENTS":
            _component(design, tokens)
        elif section == "PINS":
            _pin(design, tokens)
        elif section == "BLOCKAGES":
            _blockage(design, tokens)
        elif section == "VIAS":
            design.vias[tokens[1]] = {tokens[i + 1] for i, t in enumerate(tokens[:-1])
                                      if t in ("RECT", "POLYGON")} | _via_rule_layers(tokens)
        elif section == "NETS" and (connectivity or routing):
            _net(design, tokens, routing)
    if not seen_end:
        raise CheckError(f"{path} has no END DESIGN (truncated?)")
    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def _via_rule_layers(tokens):
    if "LAYERS" in tokens:
        index = tokens.index("LAYERS")
        return set(tokens[index + 1:index + 4])
    return set()


def _row(tokens, lef):
    site = tokens[2]
    x, y = int(tokens[3]), int(tokens[4])
    count_x = int(tokens[tokens.index("DO") + 1]) if "DO" in tokens else 1
    count_y = int(tokens[tokens.index("BY") + 1]) if "BY" in tokens else 1
    step_x = int(tokens[tokens.index("STEP") + 1]) if "STEP" in tokens else 0
    step_y = int(tokens[tokens.index("STEP") + 2]) if "STEP" in tokens else 0
    site_size = _site_size(lef, site)
    units = lef.database_units or 1000
    width = max(step_x * (count_x - 1), 0) + round(site_size[0] * units)
    height = max(step_y * (count_y - 1), 0) + round(site_size[1] * units)
    return (x, y, x + width, y + height)


def _site_size(lef, site):
    if site not in lef.sites:
        raise CheckError(f"site {site} is in no LEF given")
    return lef.sites[site]


def _component(design, tokens):
    name = plain(tokens[1])
    cell = {"master": tokens[2], "status": "UNPLACED", "x": None, "y": None,
            "orient": None, "halo": None, "pins": {}}
    index = 3
    while index < len(tokens):
        word = tokens[index]
        if word in ("PLACED", "FIXED", "COVER"):
            cell["status"] = word
            cell["x"] = int(tokens[index + 2])
            cell["y"] = int(tokens[index + 3])
            cell["orient"] = tokens[index + 5]
            index += 6
            continue
        if word == "HALO":
            offset = index + 1
            if tokens[offset] == "SOFT":
                offset += 1
            cell["halo"] = tuple(int(v) for v in tokens[offset:offset + 4])
            index = offset + 4
            continue
        index += 1
    design.cells[name] = cell


def _pin(design, tokens):
    name = plain(tokens[1])
    port = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "rects": [],
            "placed": None, "orient": None}
    index = 2
    local_rects = []
    while index < len(tokens):
        word = tokens[index]
        if word == "NET":
            port["net"] = plain(tokens[index + 1])
        elif word == "DIRECTION":
            port["direction"] = tokens[index + 1]
        elif word == "USE":
            port["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
            offset = index + 2
            if tokens[offset] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                offset += 2
            corners, after = points(tokens, offset)
            port["layers"].append(layer)
            local_rects.append(tuple(int(v) for c in corners for v in c))
            index = after
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            port["placed"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            port["orient"] = tokens[index + 5]
            index += 6
            continue
        index += 1
    if port["placed"]:
        for x1, y1, x2, y2 in local_rects:
            ax, ay = transform(port["orient"], x1, y1)
            bx, by = transform(port["orient"], x2, y2)
            px, py = port["placed"]
            port["rects"].append((px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
    design.ports[name] = port


def _blockage(design, tokens):
    if tokens[1] != "PLACEMENT":
        return
    kind = "hard"
    if "SOFT" in tokens:
        kind = "soft"
    elif "PARTIAL" in tokens:
        kind = "partial"
    index = 2
    while index < len(tokens):
        if tokens[index] == "RECT":
            corners, index = points(tokens, index + 1)
            xs = [int(x) for x, _ in corners]
            ys = [int(y) for _, y in corners]
            design.blockages.append((min(xs), min(ys), max(xs), max(ys), kind))
            continue
        index += 1


def _net(design, tokens, routing):
    name = plain(tokens[1])
    design.nets.setdefault(name, [])
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        owner, pin = tokens[index + 1], tokens[index + 2]
        if owner == "PIN":
            design.nets[name].append((None, plain(pin)))
        elif owner != "*":
            cell = plain(owner)
            design.nets[name].append((cell, pin))
            if cell in design.cells:
                design.cells[cell]["pins"][pin] = name
        index = tokens.index(")", index) + 1
    if not routing:
        return
    layers = set()
    vias = set()
    routing_words = tokens[index:]
    for position, word in enumerate(routing_words):
        previous = routing_words[position - 1] if position else ""
        if previous in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layers.add(word)
        elif previous == ")" and word not in ("(", "+", "NEW", "RECT", "VIRTUAL", "MASK") and not _number(word):
            vias.add(word)
    if layers:
        design.routed = True
    design.net_layers[name] = layers
    design.net_vias[name] = vias


def _number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def read_layout(def_path, lef_paths, connectivity=True, routing=False):
    lef = read_lefs(lef_paths)
    design = read_def(def_path, lef, connectivity, routing)
    for name, cell in design.cells.items():
        lef.master(cell["master"])
    return lef, design


# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def _verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def read_netlist(path, top):
    with open_text(path) as handle:
        tokens = _verilog_tokens(handle.read())
    design = Design()
    design.name = top
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and plain(tokens[index + 1]) == top:
            start = index
            break
    if start is None:
        raise CheckError(f"module {top} is not in {path}")
    widths = {}
    aliases = []
    index = tokens.index(";", start) + 1
    while index < len(tokens) and tokens[index] != "endmodule":
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            _declare(design, widths, statement)
        elif head == "assign":
            equal = statement.index("=")
            aliases.append((_bits(statement[1:equal], widths), _bits(statement[equal + 1:], widths)))
        elif len(statement) >= 3 and statement[2] == "(" or (len(statement) > 2 and statement[1] == "#"):
            _instance(design, widths, statement)
        else:
            raise CheckError(f"unparsed statement in {path}: {' '.join(statement[:8])}")
    else:
        if index >= len(tokens):
            raise CheckError(f"module {top} in {path} has no endmodule")
    _merge_aliases(design, aliases)
    return design


def _declare(design, widths, statement):
    kind = statement[0]
    words = [w for w in statement[1:] if w not in ("wire", "reg", "logic", "signed")]
    low, high = 0, 0
    has_range = False
    if words and words[0] == "[":
        close = words.index("]")
        high, low = int(words[1]), int(words[3])
        words = words[close + 1:]
        has_range = True
    for word in words:
        if word == ",":
            continue
        name = plain(word)
        widths[name] = (min(low, high), max(low, high)) if has_range else None
        if kind in ("input", "output", "inout"):
            bits = [f"{name}[{b}]" for b in range(min(low, high), max(low, high) + 1)] if has_range else [name]
            for bit in bits:
                design.ports[bit] = {"net": bit, "direction": kind.upper()}
                design.connect(bit, None, bit)


def _bits(expression, widths):
    result = []
    index = 0
    words = [w for w in expression if w not in ("{", "}")]
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        if re.match(r"^\d+'", word):
            base = word.split("'")[1][0].lower()
            digits = word.split("'")[1][1:].replace("_", "")
            size = int(word.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            result.extend(f"const{(value >> b) & 1}" for b in reversed(range(size)))
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                result.extend(f"{name}[{b}]" for b in range(high, low + step, step))
                index += 6
            else:
                result.append(f"{name}[{words[index + 2]}]")
                index += 4
            continue
        span = widths.get(name)
        if span is None:
            result.append(name)
        else:
            result.extend(f"{name}[{b}]" for b in range(span[1], span[0] - 1, -1))
        index += 1
    return result


def _instance(design, widths, statement):
    master = statement[0]
    index = 1
    if statement[index] == "#":
        depth = 0
        while True:
            index += 1
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    name = plain(statement[index])
    cell = {"master": master, "status": None, "x": None, "y": None, "orient": None,
            "halo": None, "pins": {}}
    design.cells[name] = cell
    index += 2
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            cursor = index + 2
            expression = []
            while True:
                word = statement[cursor]
                if word == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(word)
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(word)
                else:
                    expression.append(word)
                cursor += 1
            bits = _bits(expression, widths)
            if len(bits) == 1:
                cell["pins"][pin] = bits[0]
                design.connect(bits[0], name, pin)
            elif len(bits) > 1:
                for offset, bit in enumerate(reversed(bits)):
                    bus_pin = f"{pin}[{offset}]"
                    cell["pins"][bus_pin] = bit
                    design.connect(bit, name, bus_pin)
            index = cursor + 1
        else:
            index += 1


def _merge_aliases(design, aliases):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if len(left) != len(right):
            raise CheckError("assign with unequal widths in the netlist")
        for a, b in zip(left, right):
            root_a, root_b = find(a), find(b)
            if root_a != root_b:
                if root_b.startswith("const"):
                    root_a, root_b = root_b, root_a
                parent[root_b] = root_a
    if not parent:
        return
    merged = {}
    for net, members in design.nets.items():
        merged.setdefault(find(net), []).extend(members)
    design.nets = merged
    for cell in design.cells.values():
        for pin, net in cell["pins"].items():
            cell["pins"][pin] = find(net)
    for port in design.ports.values():
        port["net"] = find(port["net"])


# ------------------------------------------------------------------
# Graph walks
# ------------------------------------------------------------------

class Graph:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        self.sources = {}

    def master(self, cell):
        return self.design.cells[cell]["master"]

    def is_output(self, cell, pin):
        if cell is None:
            direction = self.design.ports[pin]["direction"]
            return direction in ("INPUT",)
        return self.lef.direction(self.master(cell), pin) == "OUTPUT"

    def sinks(self, net):
        return [(cell, pin) for cell, pin in self.design.nets.get(net, []) if not self.is_output(cell, pin)]

    def driver(self, net):
        if net not in self.drivers:
            found = [(cell, pin) for cell, pin in self.design.nets.get(net, []) if self.is_output(cell, pin)]
            self.drivers[net] = found[0] if len(found) == 1 else None
        return self.drivers[net]

    def output_nets(self, cell):
        master = self.master(cell)
        result = []
        for pin, net in self.design.cells[cell]["pins"].items():
            if self.lef.direction(master, pin) == "OUTPUT":
                result.append((pin, net))
        return result

    def input_pin(self, cell):
        master = self.master(cell)
        for pin, net in self.design.cells[cell]["pins"].items():
            if self.lef.direction(master, pin) == "INPUT":
                return pin, net
        return None, None

    def is_repeater(self, cell):
        return cell is not None and REPEATER_MASTER.match(self.master(cell)) is not None

    def is_inverter(self, cell):
        return re.match(r"^(INV|CKINV)", self.master(cell)) is not None

    def leaf_sinks(self, net, limit=100000):
        leaves = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for cell, pin in self.sinks(current):
                if self.is_repeater(cell):
                    for _, out_net in self.output_nets(cell):
                        stack.append((out_net, inversions + (1 if self.is_inverter(cell) else 0)))
                else:
                    leaves.append((cell, pin, inversions))
            if len(leaves) > limit:
                break
        return leaves

    def source(self, net):
        if net not in self.sources:
            self.sources[net] = self._source(net)
        return self.sources[net]

    def _source(self, net):
        path = []
        for _ in range(10000):
            found = self.driver(net)
            if found is None:
                return None, path
            cell, pin = found
            if cell is None:
                return pin, path
            master = self.master(cell)
            if self.is_repeater(cell):
                _, net = self.input_pin(cell)
            elif GATE_MASTER.match(master):
                net = self.design.cells[cell]["pins"].get("CLK")
            else:
                return None, path + [cell]
            path.append(cell)
        return None, path


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def scan_flops(design, lef):
    return sorted(name for name, cell in design.cells.items() if FLOP_MASTER.match(cell["master"])
                  and "SI" in lef.master(cell["master"])["pins"])


def trace_chain(graph, port_in, ports_out):
    design = graph.design
    if port_in not in design.ports:
        raise CheckError(f"port {port_in} is not in the design")
    net = design.ports[port_in]["net"]
    members = []
    inversions = 0
    seen = set()
    while True:
        leaves = [(c, p, i) for c, p, i in graph.leaf_sinks(net)
                  if (c is not None and p == "SI") or (c is None and p in ports_out)
                  or (c is not None and LATCH_MASTER.match(graph.master(c)) and p == "D")]
        if len(leaves) != 1:
            found = ", ".join(f"{c or 'port'}/{p}" for c, p, _ in leaves) or "nothing"
            where = members[-1] if members else port_in
            raise CheckError(f"chain from {port_in} forks or ends after {where}: reaches {found}")
        cell, pin, extra = leaves[0]
        inversions += extra
        if cell is None:
            return members, pin, inversions
        if cell in seen:
            raise CheckError(f"chain from {port_in} loops at {cell}")
        seen.add(cell)
        master = graph.master(cell)
        outputs = dict(graph.output_nets(cell))
        if LATCH_MASTER.match(master):
            net = outputs.get("Q")
            continue
        members.append(cell)
        if "QN" in outputs:
            net = outputs["QN"]
            inversions += 1
        elif "Q" in outputs:
            net = outputs["Q"]
        else:
            raise CheckError(f"scan flop {cell} has no connected output")
