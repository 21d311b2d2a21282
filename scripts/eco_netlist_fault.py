#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_netlist_fault.py
# Planted fault of one gate in a routed netlist
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"eco_netlist_fault: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="plant a fault in one XNOR2 or XOR2 instance")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--fault", required=True, choices=["xnor_as_xor", "bit_dropped"])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    pattern = re.compile(r"\b(X(?:N)?OR2x\d+_ASAP7_75t_[A-Z]+) +" + re.escape(options.instance) + r" +\(([^;]*)\);")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {options.instance} of an XNOR2 or XOR2 in {options.netlist}")
    match = matches[0]
    master, body = match.group(1), match.group(2)

    if options.fault == "xnor_as_xor":
        if not master.startswith("XNOR2"):
            fail(f"{options.instance} is {master}, not an XNOR2")
        changed = match.group(0).replace(master, master.replace("XNOR2", "XOR2"), 1)
    else:
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        if "A" not in pins or "B" not in pins:
            fail(f"{options.instance} has no A and B pins")
        changed = match.group(0).replace(f".B({pins['B']})", f".B({pins['A']})", 1)
    if changed == match.group(0):
        fail("the fault changes nothing")

    with open(options.out, "w") as stream:
        stream.write(text[:match.start()] + changed + text[match.end():])
    print(f"eco_netlist_fault: {options.fault} planted in {options.instance} ({master})")


if __name__ == "__main__":
    main()
