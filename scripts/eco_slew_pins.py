#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_slew_pins.py
# Drivers, wires and loads of pins over the slew limit
# ------------------------------------------------------------------
import argparse
import collections
import json
import re
import sys

import layout_reader

SLEW_LINE = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)")


def fail(message):
    print(f"eco_slew_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read_slew_report(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = SLEW_LINE.match(line.strip())
            if match:
                pins[match.group(1)] = float(match.group(3))
    if not pins:
        fail(f"no pin over the limit in {path}")
    return pins


# per-layer wire length of each net, from the routed segments
def wire_lengths(def_path, wanted, units):
    lengths = {net: collections.Counter() for net in wanted}
    for section, tokens in layout_reader.def_statements(def_path):
        if section != "NETS" or tokens[0] != "-":
            continue
        name = layout_reader.plain(tokens[1])
        if name not in wanted:
            continue
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer:
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = tokens.index(")", index) + 1
                continue
            if word in ("+", "RECT", "VIRTUAL"):
                layer = None
            index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="describe the nets of pins over the slew limit")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--report", required=True, help="max_slew.rpt of the sign-off run")
    parser.add_argument("--patch", required=True, help="patch.json of the ECO")
    parser.add_argument("--out", required=True, help="table written, one line a pin")
    options = parser.parse_args()

    pins = read_slew_report(options.report)
    lef, design = layout_reader.read_layout(options.def_path, options.lef)
    patch = json.load(open(options.patch))
    patch_nets = set()
    for gate in patch["gates"]:
        patch_nets.update(gate["inputs"].values())
        patch_nets.update(gate["outputs"].values())
    pin_net = {}
    for net, members in design.nets.items():
        for cell, pin in members:
            pin_net[f"{cell}/{pin}" if cell else pin] = net
    wanted = {pin_net[pin] for pin in pins if pin in pin_net}
    missing = [pin for pin in pins if pin not in pin_net]
    if missing:
        fail(f"pins not in the DEF: {' '.join(missing[:5])}")
    lengths = wire_lengths(options.def_path, wanted, design.units)

    with open(options.out, "w") as out:
        out.write("pin\tslew_ns\tnet\tdriver\tdriver_master\tsinks\twire_um\tlayers\tbox_um\tpatch_net\n")
        for pin, slew in sorted(pins.items(), key=lambda item: -item[1]):
            net = pin_net[pin]
            members = design.nets[net]
            drivers = []
            for cell, cell_pin in members:
                if cell is None:
                    continue
                master = design.cells[cell]["master"]
                if lef.direction(master, cell_pin) == "OUTPUT":
                    drivers.append((cell, master, cell_pin))
            driver = drivers[0] if drivers else ("PIN", "-", "-")
            xs, ys = [], []
            for cell, cell_pin in members:
                if cell is None:
                    continue
                xs.append(design.cells[cell]["x"])
                ys.append(design.cells[cell]["y"])
            box = (max(xs) - min(xs) + max(ys) - min(ys)) / design.units if xs else 0.0
            total = sum(lengths[net].values())
            layers = ",".join(f"{layer}:{length:.0f}" for layer, length in sorted(lengths[net].items()))
            out.write(f"{pin}\t{slew:.4f}\t{net}\t{driver[0]}/{driver[2]}\t{driver[1]}\t{len(members) - len(drivers)}"
                      f"\t{total:.1f}\t{layers}\t{box:.1f}\t{'yes' if net in patch_nets else 'no'}\n")
    print(f"eco_slew_pins: {len(pins)} pins on {len(wanted)} nets written to {options.out}")


if __name__ == "__main__":
    main()
