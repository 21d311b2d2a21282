#!/usr/bin/env python3
# ------------------------------------------------------------------
# kept_registers.py
# Every register that synthesis kept is in the netlist
# ------------------------------------------------------------------
"""Usage: kept_registers.py REGISTERS.tsv NETLIST

The proof frees the registers, so a copy that layout merged into its twin
would still pass it. This check finds each kept register of the synthesis
record among the netlist's instances, by name.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
FATES = ("kept", "removed")


def kept_registers(path):
    kept = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in FATES:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[1] == "kept":
                kept.append(fields[2])
    if not kept:
        raise SystemExit(f"{path}: no kept register")
    return sorted(set(kept))


def instances(path):
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for name in INSTANCE.findall(text)}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    record, netlist = sys.argv[1:]
    kept = kept_registers(record)
    present = instances(netlist)
    missing = [name for name in kept if name not in present]

    if missing:
        print(f"kept registers: {len(missing)} of {len(kept)} are not in {netlist}:")
        for name in missing[:20]:
            print(f"  {name}")
        if len(missing) > 20:
            print(f"  and {len(missing) - 20} more")
        sys.exit(1)
    print(f"kept registers: all {len(kept)} are in {netlist}")


if __name__ == "__main__":
    main()
