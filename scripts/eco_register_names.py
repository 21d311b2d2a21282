#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_register_names.py
# RTL names of the ECO's spare flops, on a netlist copy
# ------------------------------------------------------------------

import argparse
import json
import re
import sys


SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def fail(message):
    print(f"eco_register_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="give each spare flop of the ECO its register's RTL name")
    parser.add_argument("--patch", required=True, help="the ECO's patch")
    parser.add_argument("--spares", required=True, help="the ECO stage's table of gates and spares")
    parser.add_argument("--registers", required=True, help="register record of the new RTL's synthesis")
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

    # A base register whose mapped-cell suffix differs from the new
    # synthesis's takes that synthesis's name.
    instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)
    present = {name.lstrip("\\") for _, name, _ in instance.findall(text)}
    renames = {}
    for line in open(options.registers):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 3 or fields[1] != "kept" or fields[2] in present:
            continue
        twins = [name for name in present if SUFFIX.sub("", name) == fields[0] and name not in renames]
        if len(twins) == 1:
            renames[twins[0]] = fields[2]

    def rename(match):
        name = match.group(2).lstrip("\\")
        if name not in renames:
            return match.group(0)
        return match.group(1) + "\\" + renames[name] + " " + match.group(3).lstrip()

    text = instance.sub(rename, text)
    for old, new in sorted(renames.items()):
        print(f"eco_register_names: {old} named {new}, as in the new synthesis")
    open(options.out, "w").write(text)
    print(f"eco_register_names: {len(spares)} spare flops named as their registers, {len(renames)} base "
          f"registers renamed, in {options.out}")


if __name__ == "__main__":
    main()
