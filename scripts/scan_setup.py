#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_setup.py
# Chain table and cell views for the scan shift testbench
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import layout_reader
from layout_reader import CheckError


CHAINS = 17
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def model_ports(paths):
    ports = {}
    for path in paths:
        with layout_reader.open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[name] = [(port.strip(), directions.get(port.strip())) for port in order.split(",") if port.strip()]
    return ports


def cell_views(used, models, lef, defined):
    # L and SL cells share the R cell's function, so each is a thin view of it;
    # tap, fill and decap cells have no function at all.
    lines = []
    for master in sorted(used - defined):
        flavour = layout_reader.vt_flavour(master)
        twin = master[:-len(flavour)] + "R" if flavour else None
        if twin in models:
            ports = models[twin]
            if any(direction is None for _, direction in ports):
                raise CheckError(f"model {twin} has a port without a direction")
            lines.append(f"module {master} ({', '.join(p for p, _ in ports)});")
            for port, direction in ports:
                lines.append(f"  {direction} {port};")
            connections = ", ".join(f".{p}({p})" for p, _ in ports)
            lines.append(f"  {twin} twin ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif master in lef.macros and lef.is_filler(master):
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
        else:
            raise CheckError(f"no simulation model for {master}")
    return lines


# ------------------------------------------------------------------
# Netlist for zero-delay simulation
# ------------------------------------------------------------------

# Every cell model is zero delay, so a flop behind a clock gate sees its clock
# edge a few delta cycles late and would take the new value of the flop ahead
# of it. Each flop output in the simulated copy therefore changes 100 ps after
# its edge, as the placed clock tree with its hold margin has it.
LAUNCH_DELAY_NS = 0.1
OUTPUT_PIN = re.compile(r"\.(QN?)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


def delayed_netlist(source, target):
    with layout_reader.open_text(source) as handle:
        statements = handle.read().split(";")
    launches = []
    for position, statement in enumerate(statements):
        words = statement.split(None, 1)
        if not words or not layout_reader.FLOP_MASTER.match(words[0]):
            continue

        def launch(match):
            if not match.group(2):
                return match.group(0)
            name = f"scan_launch_{len(launches)}"
            launches.append((name, match.group(2)))
            return f".{match.group(1)}({name})"

        statements[position] = OUTPUT_PIN.sub(launch, statement)
    text = ";".join(statements)
    end = text.rfind("endmodule")
    if end < 0 or not launches:
        raise CheckError(f"{source} has no endmodule or no flop")
    lines = [f" wire {name};\n assign #({LAUNCH_DELAY_NS}) {net} = {name};\n" for name, net in launches]
    with open(target, "w") as handle:
        handle.write(text[:end] + "".join(lines) + text[end:])
    return len(launches)


# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

MEMORY_ARRAY = re.compile(r"^\s*logic\s*\[(\d+):0\]\s*memory\s*\[0:(\d+)\]\s*;", re.M)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def macro_shapes(paths):
    shapes = {}
    for path in paths:
        with layout_reader.open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
            array = MEMORY_ARRAY.search(match.group(0))
            if not array:
                raise CheckError(f"model {match.group(1)} in {path} has no memory array")
            shapes[match.group(1)] = (int(array.group(2)) + 1, int(array.group(1)) + 1)
    return shapes


def reference(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def macro_include(macros, shapes):
    # A word passes as wide as the widest macro, in whole 32-bit slices, and
    # a narrower macro takes its low bits.
    widest = max((shapes[master][1] for _, master in macros), default=32)
    bits = -(-widest // 32) * 32
    slots = max(len(macros), 1)
    rows = macros or [("", "")]

    def table(kind, name, values):
        return f"localparam {kind} {name} [MACRO_SLOTS] = '{{{', '.join(values)}}};"

    lines = ["// Generated by scripts/scan_setup.py from the netlist's SRAM instances.",
             f"localparam int MACRO_COUNT = {len(macros)};",
             f"localparam int MACRO_SLOTS = {slots};",
             f"localparam int MACRO_BITS  = {bits};",
             table("string", "MACRO_NAME", [f'"{name}"' for name, _ in rows]),
             table("string", "MACRO_MASTER", [f'"{master}"' for _, master in rows]),
             table("int", "MACRO_DEPTH", [str(shapes[master][0]) if master else "0" for _, master in rows]),
             table("int", "MACRO_WIDTH", [str(shapes[master][1]) if master else "0" for _, master in rows]),
             "",
             "function automatic void macro_write(input int macro, input int word, input logic [MACRO_BITS-1:0] value);",
             "  case (macro)"]
    for index, (name, master) in enumerate(macros):
        lines.append(f"    {index}: dut.{reference(name)}.memory[word] = value[{shapes[master][1] - 1}:0];")
    lines += ["    default: ;",
              "  endcase",
              "endfunction",
              "",
              "function automatic logic [MACRO_BITS-1:0] macro_read(input int macro, input int word);",
              "  logic [MACRO_BITS-1:0] value = 'x;",
              "  case (macro)"]
    for index, (name, master) in enumerate(macros):
        lines.append(f"    {index}: value = MACRO_BITS'(dut.{reference(name)}.memory[word]);")
    lines += ["    default: ;",
              "  endcase",
              "  return value;",
              "endfunction",
              ""]
    return lines


# ------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------

def read_chain_report(path):
    lengths = {}
    with layout_reader.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
                lengths[int(words[0])] = int(words[2])
    if not lengths:
        raise CheckError(f"{path} holds no chain line")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pallene_rvs")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--chain-report", help="stitching report to hold the lengths to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = layout_reader.read_lefs(args.lef)
    design = layout_reader.read_netlist(args.netlist, args.top)
    graph = layout_reader.Graph(design, lef)

    # chains from the netlist
    ports_out = {f"scan_out[{i}]" for i in range(CHAINS)}
    lengths = []
    inversions = []
    for index in range(CHAINS):
        members, port_out, inverted = layout_reader.trace_chain(graph, f"scan_in[{index}]", ports_out)
        if port_out != f"scan_out[{index}]":
            raise CheckError(f"scan_in[{index}] reaches {port_out}")
        lengths.append(len(members))
        inversions.append(inverted % 2)

    if args.chain_report:
        reported = read_chain_report(args.chain_report)
        for index, length in enumerate(lengths):
            if reported.get(index) != length:
                raise CheckError(f"chain {index} has {length} flops in the netlist and "
                                 f"{reported.get(index)} in {args.chain_report}")

    # cell views
    model_paths = [os.path.join(args.models, name) for name in MODEL_FILES]
    models = model_ports(model_paths)
    defined = set(models)
    for path in args.macro_model:
        defined |= set(model_ports([path]))
    used = {cell["master"] for cell in design.cells.values()}
    views = cell_views(used, models, lef, defined)

    # SRAM instances, by the masters that the macro models define
    shapes = macro_shapes(args.macro_model)
    macros = sorted((name, cell["master"]) for name, cell in design.cells.items() if cell["master"] in shapes)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(map(str, inversions)) + "};\n")
    with open(os.path.join(args.out, "macros.svh"), "w") as handle:
        handle.write("\n".join(macro_include(macros, shapes)))
    launches = delayed_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    with open(os.path.join(args.out, "cell_views.v"), "w") as handle:
        handle.write("\n".join(views))
    with open(os.path.join(args.out, "models.f"), "w") as handle:
        listed = model_paths + args.macro_model + [os.path.join(args.out, "cell_views.v")]
        handle.write("\n".join(os.path.abspath(path) for path in listed) + "\n")

    print(f"chains {' '.join(map(str, lengths))}; inverting {' '.join(map(str, inversions))}; "
          f"{len(used)} masters, {sum(1 for line in views if line.startswith('module'))} views, "
          f"{launches} flop outputs delayed; {len(macros)} SRAM macros")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL scan shift cannot be set up: {error}")
        sys.exit(2)
