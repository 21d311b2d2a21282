#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_fanout.py
# Sinks of lane and broadcast flops through repeaters
# ------------------------------------------------------------------

import argparse
import sys

import layout_reader


LIMIT = 16
WORST = 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="instance name pattern of the flops to count, such as 'u_broadcast.*'")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args()

    lef, design = layout_reader.read_layout(args.def_path, args.lef)
    graph = layout_reader.Graph(design, lef)

    # flops in scope
    flops = sorted(name for name, cell in design.cells.items()
                   if layout_reader.FLOP_MASTER.match(cell["master"])
                   and layout_reader.matches(name, args.scope))
    if not flops:
        raise layout_reader.CheckError("no flop matches " + " ".join(args.scope))
    for pattern in args.scope:
        if not any(layout_reader.matches(name, [pattern]) for name in flops):
            raise layout_reader.CheckError(f"no flop matches {pattern}")

    # sinks through repeaters
    counts = []
    for name in flops:
        sinks = 0
        repeaters = set()
        for _, net in graph.output_nets(name):
            for cell, pin, _ in graph.leaf_sinks(net):
                sinks += 1
            repeaters |= repeater_cells(graph, net)
        counts.append((sinks, name, len(repeaters)))
    counts.sort(key=lambda entry: (-entry[0], entry[1]))

    print(f"{'sinks':>5}  {'repeaters':>9}  flop")
    for sinks, name, repeaters in counts[:WORST]:
        print(f"{sinks:5d}  {repeaters:9d}  {name}")
    over = [entry for entry in counts if entry[0] > args.limit]
    worst = counts[0]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} flop fanout: worst {worst[0]} sinks at {worst[1]}, {len(over)} of {len(counts)} "
          f"flops over {args.limit}")
    return 1 if over else 0


def repeater_cells(graph, net):
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for cell, _ in graph.sinks(current):
            if graph.is_repeater(cell) and cell not in found:
                found.add(cell)
                stack.extend(out for _, out in graph.output_nets(cell))
    return found


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout_reader.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL flop fanout cannot be measured: {error}")
        sys.exit(2)
