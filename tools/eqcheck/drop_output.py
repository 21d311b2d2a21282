#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_output.py
# Copy of a netlist with one output port removed
# ------------------------------------------------------------------
"""Usage: drop_output.py TOP PORT NETLIST COPY

The port leaves the module header and its declaration becomes a wire, so
whatever drives it stays in place. Tap and fill cells, which have no pins
and which the checker cannot read, are left out of the copy.
"""

import re
import sys


def drop(text, top, port):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"{port} is not a port of {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no single output declaration of {port}")
    text, removed = PINLESS.subn("", text)
    return text


PINLESS = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", re.M)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top, port, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop(text, top, port))


if __name__ == "__main__":
    main()
