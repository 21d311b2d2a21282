#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_compare.py
# One timing path on two extractions, stage by stage
# ------------------------------------------------------------------
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*(?:(\d+)\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s*(\S+)\s+\(net\)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")


def fail(message):
    print(f"path_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_path(path):
    """Stages of the first path in a report: (part, pin, master, slew, delay, net, cap), and the totals."""
    stages = []
    totals = {}
    part = "launch"
    started = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                if started:
                    break
                started = True
                totals["startpoint"] = line.split(":", 1)[1].strip()
                continue
            if line.startswith("Endpoint:"):
                totals["endpoint"] = line.split(":", 1)[1].strip()
                continue
            match = NET_LINE.match(line)
            if match:
                if stages:
                    stages[-1]["net"] = match.group(1)
                continue
            match = PIN_LINE.match(line)
            if match:
                stages.append({"part": part, "pin": match.group(7), "master": match.group(8),
                               "slew": float(match.group(3)), "delay": float(match.group(4)),
                               "net": "-", "cap": float(match.group(2)) if match.group(2) else None})
                continue
            match = TOTAL.match(line)
            if match:
                key = match.group(2).split()[0] if not match.group(2).startswith("data") else match.group(2)
                totals.setdefault(key, float(match.group(1)))
                if match.group(2) == "data arrival time":
                    part = "capture"
    if not stages or "slack" not in totals:
        fail(f"no whole path in {path}")
    return stages, totals


def spef_nets(path, wanted):
    """Total capacitance (fF) and resistance (ohm) of the wanted nets in a SPEF."""
    names = {}
    found = {}
    scale = {"PF": 1e3, "FF": 1.0}
    c_unit = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                c_unit = float(words[1]) * scale.get(words[2].upper(), 1.0)
            elif words[0].startswith("*") and words[0][1:].isdigit() and net is None and section is None:
                if words[1] in wanted:
                    names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                net = name if name in wanted else None
                if net:
                    found[net] = [float(words[2]) * c_unit, 0.0]
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
                section = None
            elif net and section == "*RES" and len(words) >= 4:
                found[net][1] += float(words[3])
    return found


def main():
    parser = argparse.ArgumentParser(description="compare one path timed on two extractions")
    parser.add_argument("--first", required=True, help="path report on the first SPEF")
    parser.add_argument("--second", required=True, help="path report to the same endpoint on the second SPEF")
    parser.add_argument("--first-spef", help="first SPEF, for each net's total capacitance and resistance")
    parser.add_argument("--second-spef", help="second SPEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    first, first_totals = read_path(options.first)
    second, second_totals = read_path(options.second)
    if first_totals.get("endpoint") != second_totals.get("endpoint"):
        fail("the two reports end at different endpoints")
    keys = [(stage["part"], stage["pin"]) for stage in first]
    if keys != [(stage["part"], stage["pin"]) for stage in second]:
        fail("the two paths pass different pins; compare a path through the same pins")

    lines = [f"startpoint  {first_totals['startpoint']}", f"endpoint    {first_totals['endpoint']}", "",
             f"{'part':8} {'pin':56} {'load 1':>8} {'load 2':>8} {'slew 1':>7} {'slew 2':>7} {'delay 1':>8} {'delay 2':>8} {'diff':>7}"]
    parts = {"launch": 0.0, "capture": 0.0}
    kinds = {(part, kind): 0.0 for part in parts for kind in ("wire", "cell")}
    for one, two in zip(first, second):
        difference = two["delay"] - one["delay"]
        parts[one["part"]] += difference
        # a stage with a load is a cell's output, the others a wire into a pin
        kinds[(one["part"], "cell" if one["cap"] is not None else "wire")] += difference
        cap_one = f"{one['cap']:.2f}" if one["cap"] is not None else "-"
        cap_two = f"{two['cap']:.2f}" if two["cap"] is not None else "-"
        lines.append(f"{one['part']:8} {one['pin'][:56]:56} {cap_one:>8} {cap_two:>8} {one['slew']:7.2f} "
                     f"{two['slew']:7.2f} {one['delay']:8.2f} {two['delay']:8.2f} {difference:+7.2f}")
    lines.append("")
    for key in ("data arrival time", "data required time", "slack"):
        lines.append(f"{key:20} {first_totals.get(key, float('nan')):8.2f} {second_totals.get(key, float('nan')):8.2f} "
                     f"{second_totals.get(key, 0.0) - first_totals.get(key, 0.0):+7.2f}")
    lines.append(f"launch and data delay, second less first: {parts['launch']:+.2f}")
    lines.append(f"capture clock delay, second less first:   {parts['capture']:+.2f}")
    for part in ("launch", "capture"):
        lines.append(f"  {part}: wires {kinds[(part, 'wire')]:+.2f}, cells {kinds[(part, 'cell')]:+.2f}")
    if options.first_spef and options.second_spef:
        nets = [stage["net"] for stage in first if stage["net"] != "-"]
        wanted = set(nets)
        first_nets = spef_nets(options.first_spef, wanted)
        second_nets = spef_nets(options.second_spef, wanted)
        lines += ["", f"{'net':40} {'C 1 (fF)':>9} {'C 2 (fF)':>9} {'R 1 (ohm)':>10} {'R 2 (ohm)':>10}"]
        totals = [0.0, 0.0, 0.0, 0.0]
        for net in dict.fromkeys(nets):
            if net not in first_nets or net not in second_nets:
                fail(f"net {net} is not in both SPEFs")
            values = first_nets[net] + second_nets[net]
            totals = [total + value for total, value in zip(totals, (values[0], values[2], values[1], values[3]))]
            lines.append(f"{net[:40]:40} {values[0]:9.2f} {values[2]:9.2f} {values[1]:10.1f} {values[3]:10.1f}")
        lines.append(f"{'all nets of the path':40} {totals[0]:9.2f} {totals[1]:9.2f} {totals[2]:10.1f} {totals[3]:10.1f}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
