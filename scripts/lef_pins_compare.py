#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_pins_compare.py
# Outline and pins of a LEF abstract against a reference
# ------------------------------------------------------------------
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

WORD = re.compile(r'#[^\n]*|"[^"]*"|;|[^\s;]+')


def tokens(path):
    """Words of a LEF with comments dropped, each with its line; a quoted string is one word."""
    with open(path) as handle:
        content = handle.read()
    line = 1
    position = 0
    for match in WORD.finditer(content):
        line += content.count("\n", position, match.start())
        position = match.start()
        word = match.group()
        if word.startswith("#"):
            continue
        if word == '"' or word.startswith('"') and not word.endswith('"'):
            raise LefError(f"line {line}: unterminated string")
        yield line, word


class Reader:
    def __init__(self, path):
        self.words = list(tokens(path))
        self.index = 0

    def at_end(self):
        return self.index >= len(self.words)

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][0] if self.words else 0

    def next(self):
        if self.at_end():
            raise LefError("unexpected end of file")
        word = self.words[self.index][1]
        self.index += 1
        return word

    def peek(self):
        return None if self.at_end() else self.words[self.index][1]

    def statement(self):
        """Words up to the closing semicolon, which is consumed."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Skips to END name."""
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: {text!r} is not a number") from None


def read_port(reader, pin):
    """Shapes of one PORT as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        where = f"line {reader.line()}, pin {pin}"
        if word == "LAYER":
            if not words:
                raise LefError(f"{where}: LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {word} before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            if words and words[0] == "ITERATE":
                raise LefError(f"{where}: iterated {word} is not read")
            values = tuple(number(value, where) for value in words)
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"{where}: {word} with {len(values)} coordinates")
            shapes.append((layer, word, values))
        elif word == "VIA":
            shapes.append(("VIA", word, tuple(words)))
        elif word != "CLASS":
            raise LefError(f"{where}: unknown PORT statement {word}")


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line()}: pin {name} not closed by END {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader, name))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line()}: macro {name} not closed by END {name}")
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"line {reader.line()}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word in ("OBS", "DENSITY"):
            while reader.next() != "END":
                reader.statement()
        else:
            words = reader.statement()
            where = f"line {reader.line()}, macro {name}"
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{where}: SIZE is not 'width BY height'")
                macro["size"] = (number(words[0], where), number(words[2], where))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise LefError(f"{where}: ORIGIN is not 'x y'")
                macro["origin"] = (number(words[0], where), number(words[1], where))


def read_lef(path, wanted):
    """The macro named wanted, or the only macro of the file."""
    reader = Reader(path)
    macros = {}
    while not reader.at_end():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "VIARULE", "LAYER", "VIA", "SITE", "NONDEFAULTRULE"):
            name = reader.next() if word in ("VIARULE", "LAYER", "VIA", "SITE", "NONDEFAULTRULE") else word
            reader.skip_block(name)
        elif word == "END":
            reader.next()
        else:
            reader.statement()
    if not macros:
        raise LefError("no MACRO")
    if wanted:
        if wanted not in macros:
            raise LefError(f"no MACRO {wanted}")
        macro = macros[wanted]
    elif len(macros) > 1:
        raise LefError(f"{len(macros)} macros and none named with --macro")
    else:
        macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    for name, pin in macro["pins"].items():
        if not pin["ports"]:
            raise LefError(f"pin {name} has no PORT")
        for port in pin["ports"]:
            if not port:
                raise LefError(f"pin {name} has a PORT without shapes")
    return macro


TABLE_ROW = re.compile(r"^\s*\{(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\}\s*$")


def read_table(path):
    """Signal pins of a frozen pin table, each one rectangle from its centre and size."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pins = {}
    inside = False
    for line_number, line in enumerate(lines, 1):
        if not inside:
            inside = line.startswith("set frozen_pins {")
            continue
        if line.strip() == "}":
            break
        match = TABLE_ROW.match(line)
        if not match:
            raise LefError(f"line {line_number}: unparsed table row")
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (number(value, f"line {line_number}") for value in match.groups()[2:])
        if name in pins:
            raise LefError(f"line {line_number}: pin {name} is given twice")
        rectangle = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        pins[name] = {"direction": None, "use": "SIGNAL", "ports": [[(layer, "RECT", rectangle)]]}
    else:
        raise LefError("no closed frozen_pins table")
    if not pins:
        raise LefError("the table holds no pin")
    return {"name": None, "size": None, "origin": None, "pins": pins}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def text(value):
    if isinstance(value, Decimal):
        value = value.normalize()
        return format(value, "f") if value != 0 else "0"
    return str(value)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(text(value) for value in values)}"


def compare_pin(name, reference, candidate, fields=("direction", "use")):
    lines = []
    for field in fields:
        if reference[field] != candidate[field]:
            lines.append(f"pin {name} {field.upper()}: {reference[field]} in the reference, {candidate[field]} here")
    if len(reference["ports"]) != len(candidate["ports"]):
        lines.append(f"pin {name}: {len(reference['ports'])} PORTs in the reference, {len(candidate['ports'])} here")
    reference_layers = sorted({shape[0] for port in reference["ports"] for shape in port})
    candidate_layers = sorted({shape[0] for port in candidate["ports"] for shape in port})
    if reference_layers != candidate_layers:
        lines.append(f"pin {name} layers: {' '.join(reference_layers)} in the reference, {' '.join(candidate_layers)} here")

    # Shapes are compared as sets within each PORT, since their order has no meaning.
    reference_ports = sorted(tuple(sorted(port)) for port in reference["ports"])
    candidate_ports = sorted(tuple(sorted(port)) for port in candidate["ports"])
    if reference_ports == candidate_ports:
        return lines
    reference_shapes = sorted(shape for port in reference_ports for shape in port)
    candidate_shapes = sorted(shape for port in candidate_ports for shape in port)
    missing = [shape for shape in reference_shapes if shape not in candidate_shapes]
    extra = [shape for shape in candidate_shapes if shape not in reference_shapes]
    if len(missing) == 1 and len(extra) == 1 and missing[0][:2] == extra[0][:2]:
        lines.append(f"pin {name} moved: {shape_text(missing[0])} in the reference, "
                     f"{' '.join(text(value) for value in extra[0][2])} here")
        return lines
    for shape in missing:
        lines.append(f"pin {name} lacks {shape_text(shape)}")
    for shape in extra:
        lines.append(f"pin {name} adds {shape_text(shape)}")
    if not missing and not extra:
        lines.append(f"pin {name}: shapes are grouped into PORTs differently")
    return lines


def compare(reference, candidate):
    lines = []
    if reference["name"] != candidate["name"]:
        lines.append(f"macro: {reference['name']} in the reference, {candidate['name']} here")
    for field in ("size", "origin"):
        if reference[field] != candidate[field]:
            lines.append(f"{field.upper()}: {' x '.join(map(text, reference[field]))} in the reference, "
                         f"{' x '.join(map(text, candidate[field]))} here")

    reference_names = list(reference["pins"])
    candidate_names = list(candidate["pins"])
    for name in reference_names:
        if name not in candidate["pins"]:
            lines.append(f"pin {name} is missing")
    for name in candidate_names:
        if name not in reference["pins"]:
            lines.append(f"pin {name} is not in the reference")

    # order of the pins that both abstracts have
    common_reference = [name for name in reference_names if name in candidate["pins"]]
    common_candidate = [name for name in candidate_names if name in reference["pins"]]
    for position, (first, second) in enumerate(zip(common_reference, common_candidate), 1):
        if first != second:
            lines.append(f"pin order: place {position} holds {first} in the reference, {second} here")

    for name in common_reference:
        lines.extend(compare_pin(name, reference["pins"][name], candidate["pins"][name]))
    return lines


def compare_table(table, candidate):
    """Signal pins against a frozen pin table: names, layers and rectangles."""
    lines = []
    signal = [name for name, pin in candidate["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for name in table["pins"]:
        if name not in signal:
            lines.append(f"pin {name} is missing")
    for name in signal:
        if name not in table["pins"]:
            lines.append(f"pin {name} is not in the reference")
    for name in table["pins"]:
        if name in signal:
            lines.extend(compare_pin(name, table["pins"][name], candidate["pins"][name], fields=()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="a LEF abstract")
    source.add_argument("--table", help="a frozen pin table, such as flow/pins.tcl, for the signal pins alone")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--macro", help="macro to compare, if a file holds several")
    args = parser.parse_args()

    macros = {}
    reference = args.reference or args.table
    for role, path in (("reference", reference), ("candidate", args.candidate)):
        try:
            if role == "reference" and args.table:
                macros[role] = read_table(path)
            else:
                macros[role] = read_lef(path, args.macro)
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"FAIL lef pins: the {role} {path} cannot be read: {error}")
            return 1

    if args.table:
        lines = compare_table(macros["reference"], macros["candidate"])
        for line in lines:
            print(line)
        width, height = (text(value) for value in macros["candidate"]["size"])
        count = len(macros["reference"]["pins"])
        if lines:
            print(f"FAIL lef pins: {len(lines)} difference{'s' if len(lines) > 1 else ''} from the table {args.table} "
                  f"({count} signal pins; candidate outline {width} x {height})")
            return 1
        print(f"PASS lef pins: {count} signal pins, outline {width} x {height}, equal to the table {args.table}")
        return 0

    lines = compare(macros["reference"], macros["candidate"])
    for line in lines:
        print(line)
    width, height = (text(value) for value in macros["reference"]["size"])
    count = len(macros["reference"]["pins"])
    if lines:
        print(f"FAIL lef pins: {len(lines)} difference{'s' if len(lines) > 1 else ''} from the reference {args.reference} "
              f"({count} pins, outline {width} x {height})")
        return 1
    print(f"PASS lef pins: {count} pins, outline {width} x {height}, equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
