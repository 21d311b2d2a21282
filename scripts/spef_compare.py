#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_compare.py
# Net capacitance and resistance of two SPEFs of one layout
# ------------------------------------------------------------------
import argparse
import statistics
import sys


def fail(message):
    print(f"spef_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_spef(path):
    """Net name -> [total capacitance in fF, sum of resistors in ohm]."""
    names = {}
    nets = {}
    scale = {"PF": 1e3, "FF": 1.0}
    c_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                if words[2].upper() not in scale:
                    fail(f"{path}: unknown capacitance unit {words[2]}")
                c_unit = float(words[1]) * scale[words[2].upper()]
            elif head == "*D_NET":
                if c_unit is None:
                    fail(f"{path}: no *C_UNIT before the first net")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * c_unit, 0.0]
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif net is None and section is None and head.startswith("*") and head[1:].isdigit():
                names[head] = words[1]
            elif net and section == "*RES" and len(words) >= 4:
                nets[net][1] += float(words[3])
    if not nets:
        fail(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description="compare the nets of two SPEFs of one layout")
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    first = read_spef(options.first)
    second = read_spef(options.second)
    common = sorted(set(first) & set(second))
    if not common:
        fail("the two SPEFs share no net")
    only = len(set(first) ^ set(second))

    # nets by the second SPEF's capacitance, with the first's over the second's
    bins = [(0.0, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, 5.0), (5.0, 1e9)]
    lines = [f"nets in both: {len(common)}, in one only: {only}", "",
             f"{'C of the second (fF)':22} {'nets':>7} {'C ratio median':>15} {'C ratio p90':>12} "
             f"{'R ratio median':>15}"]
    for low, high in bins:
        ratios = [first[net][0] / second[net][0] for net in common if low <= second[net][0] < high]
        resistances = [first[net][1] / second[net][1] for net in common
                       if low <= second[net][0] < high and second[net][1] > 0]
        if not ratios:
            continue
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and more"
        p90 = statistics.quantiles(ratios, n=10)[-1] if len(ratios) >= 10 else max(ratios)
        median_r = statistics.median(resistances) if resistances else float("nan")
        lines.append(f"{label:22} {len(ratios):7d} {statistics.median(ratios):15.3f} {p90:12.3f} {median_r:15.3f}")
    total_first = sum(first[net][0] for net in common)
    total_second = sum(second[net][0] for net in common)
    lines += ["", f"total C: {total_first:.1f} fF against {total_second:.1f} fF ({total_first / total_second:.3f})"]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
