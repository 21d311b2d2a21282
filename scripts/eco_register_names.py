#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_register_names.py
# RTL names of the ECO's spare flops, on a netlist copy
# ------------------------------------------------------------------

import argparse
import json
import re
import sys


def fail(message):
    print(f"eco_register_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="give each spare flop of the ECO its register's RTL name")
    parser.add_argument("--patch", required=True, help="the ECO's patch")
    parser.add_argument("--spares", required=True, help="the ECO stage's table of gates and spares")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sources = {gate["name"]: gate["source"] for gate in json.load(open(options.patch))["gates"]
               if gate["master"].startswith("SDFH")}
    spares = {}
    for line in open(options.spares):
        fields = line.split()
        if len(fields) >= 3 and fields[0] in sources:
            spares[fields[2]] = sources[fields[0]]
    if len(spares) != len(sources):
        fail(f"{len(sources)} flops in the patch, {len(spares)} found in {options.spares}")

    text = open(options.netlist).read()
    for spare, register in spares.items():
        pattern = re.compile(r"(\bSDFH\w+ +)" + re.escape(spare) + r"( +\()")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            fail(f"{count} instances named {spare} in {options.netlist}")
    open(options.out, "w").write(text)
    print(f"eco_register_names: {len(spares)} spare flops named as their registers in {options.out}")


if __name__ == "__main__":
    main()
