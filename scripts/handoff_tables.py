#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_tables.py
# Figures of the hand-off views from their read-back files
# ------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

OUTPUT_GROUPS = [("s_axis_x_tready", r"s_axis_[abc]_tready$"), ("m_axis_tvalid", r"m_axis_tvalid$"),
                 ("m_axis_tdata", r"m_axis_tdata\["), ("m_axis_tlast", r"m_axis_tlast$"),
                 ("apb_prdata", r"apb_prdata\["), ("apb_pready", r"apb_pready$"),
                 ("apb_pslverr", r"apb_pslverr$"), ("scan_out", r"scan_out\["), ("all", r".")]
INPUT_GROUPS = [("s_axis_x_*", r"s_axis_"), ("m_axis_tready", r"m_axis_tready$"), ("apb_*", r"apb_"),
                ("scan_in", r"scan_in\[")]


def fail(message):
    print(f"handoff_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def model_rows(checks, mode, corner):
    """Port -> (kind, late, early) from a model's figures."""
    rows = {}
    for line in read_text(checks / f"liberty_{mode}_{corner}.txt").splitlines()[1:]:
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in liberty_{mode}_{corner}.txt: {line}")
        rows[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not rows:
        fail(f"no rows in liberty_{mode}_{corner}.txt")
    return rows


def latency_rows(checks, mode, corner):
    """Clock -> latency words, and SRAM macro -> (early, late), from a mode's latency file."""
    clocks, srams = {}, {}
    for line in read_text(checks / f"latency_{mode}_{corner}.txt").splitlines():
        words = line.split()
        if len(words) == 7 and words[0] in ("clk_core", "clk_apb"):
            clocks[words[0]] = words
        elif len(words) == 3 and "u_macro" in words[0]:
            srams[words[0]] = (float(words[1]), float(words[2]))
    if sorted(clocks) != ["clk_apb", "clk_core"] or len(srams) != 7:
        fail(f"latency_{mode}_{corner}.txt does not give both clocks and all 7 SRAM macros")
    return clocks, srams


def apart(checks, mode, other):
    """Largest difference between two modes' figures, over both corners."""
    gap, count = 0.0, 0
    for corner in ("ss", "ff"):
        first, second = model_rows(checks, mode, corner), model_rows(checks, other, corner)
        if first.keys() != second.keys():
            fail(f"liberty_{mode}_{corner}.txt and liberty_{other}_{corner}.txt name other ports")
        for port, (kind, late, early) in first.items():
            if second[port][0] != kind:
                fail(f"{port} is {kind} in {mode} and {second[port][0]} in {other}")
            gap = max(gap, abs(late - second[port][1]), abs(early - second[port][2]))
            count += 1
        clocks, srams = latency_rows(checks, mode, corner)
        other_clocks, other_srams = latency_rows(checks, other, corner)
        for clock, words in clocks.items():
            gap = max([gap] + [abs(float(a) - float(b)) for a, b in zip(words[2:], other_clocks[clock][2:])])
        for name, arrivals in srams.items():
            if name not in other_srams:
                fail(f"{name} is missing from latency_{other}_{corner}.txt")
            gap = max([gap] + [abs(a - b) for a, b in zip(arrivals, other_srams[name])])
    return gap, count


def span(values, separator=" - "):
    low, high = min(values), max(values)
    if low == high:
        return f"{low:.1f}"
    return f"{low:.1f} to {high:.1f}" if low < 0 else f"{low:.1f}{separator}{high:.1f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(["   " + line for line in lines + [rule]])


def main():
    parser = argparse.ArgumentParser(description="tables of the hand-off views' figures")
    parser.add_argument("--views", required=True, help="the hand-off folder, build/handoff")
    options = parser.parse_args()
    views = pathlib.Path(options.views)
    checks = views / "checks"
    out = []

    # func modes, the fastest grade first
    grades = sorted((int(path.name.split("_")[2]) for path in checks.glob("liberty_func_*_ss.txt")), reverse=True)
    if not grades:
        fail(f"no func models in {checks}")
    modes = [f"func_{grade}" for grade in grades]
    fastest = modes[0]
    out += [f"grades {', '.join(str(grade) for grade in grades)}; pin figures of {fastest}", ""]

    # clock-to-output
    models = {corner: model_rows(checks, fastest, corner) for corner in ("ss", "ff")}
    rows = []
    for label, pattern in OUTPUT_GROUPS:
        cells = [label]
        for corner in ("ss", "ff"):
            picked = [(late, early) for port, (kind, late, early) in models[corner].items()
                      if kind == "clock_to_output" and re.match(pattern, port)]
            if not picked:
                fail(f"no clock-to-output for {label} at {corner}")
            cells.append(f"{min(early for _, early in picked):.1f} - {max(late for late, _ in picked):.1f}")
        if label == "all":
            count = sum(1 for kind, _, _ in models["ss"].values() if kind == "clock_to_output")
            cells[0] = f"all {count}"
        rows.append(cells)
    out += ["Clock-to-output, in ps", "", table(["Outputs", "SS", "FF"], rows), ""]

    # setup and hold at the pins
    rows = []
    for label, pattern in INPUT_GROUPS:
        cells = [label]
        for corner in ("ss", "ff"):
            picked = [(late, early) for port, (kind, late, early) in models[corner].items()
                      if kind == "setup_hold" and re.match(pattern, port)]
            if not picked:
                fail(f"no checks for {label} at {corner}")
            cells += [span([setup for setup, _ in picked]), span([hold for _, hold in picked])]
        rows.append(cells)
    checked = sum(1 for kind, _, _ in models["ss"].values() if kind == "setup_hold")
    out += [f"Setup and hold at the pins, in ps ({checked} inputs with checks)", "",
            table(["Inputs", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows), ""]

    # clock latency and SRAM clock pins
    latency = {corner: latency_rows(checks, fastest, corner) for corner in ("ss", "ff")}
    rows = []
    for clock in ("clk_core", "clk_apb"):
        for corner in ("ss", "ff"):
            words = latency[corner][0][clock]
            rows.append([clock, corner.upper(), f"{float(words[2]):.1f} - {float(words[3]):.1f}",
                         f"{float(words[5]):.1f}", f"{float(words[6]):.1f}"])
    out += ["Clock latency at the pins, in ps", "",
            table(["Clock", "Corner", "All sinks", "Register mean", "Register spread"], rows), ""]
    rows = [[name] + [f"{latency[corner][1][name][0]:.2f} - {latency[corner][1][name][1]:.2f}"
                      for corner in ("ss", "ff")]
            for name in sorted(latency["ss"][1])]
    out += ["SRAM clock pin latency in func mode, in ps", "", table(["SRAM macro", "SS", "FF"], rows), ""]

    # the other modes' pin figures against the fastest grade's
    for mode in modes[1:] + ["shift"]:
        gap, count = apart(checks, fastest, mode)
        out.append(f"{mode} models against {fastest}'s: {gap:.2f} ps apart at most over {count} arcs and the latencies")
    out.append("")

    # minimum period of clk_core
    rows = []
    for mode, grade in zip(modes, grades):
        cells = [str(grade)]
        for corner in ("ss", "ff"):
            text = read_text(views / f"pallene_rvs_{mode}_{corner}.lib")
            found = re.findall(r'related_pin : "clk_core";\s*timing_type : minimum_period;\s*'
                               r'rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', text)
            if len(found) != 1:
                fail(f"{len(found)} minimum periods of clk_core in pallene_rvs_{mode}_{corner}.lib")
            cells.append(f"{float(found[0]):.1f}")
        sdc = read_text(views / f"pallene_rvs_{mode}_ss.sdc")
        period = re.search(r"create_clock -name clk_core -period ([\d.]+)", sdc)
        if not period:
            fail(f"no clk_core period in pallene_rvs_{mode}_ss.sdc")
        rows.append([cells[0], f"{float(period.group(1)):.1f}"] + cells[1:])
    out += ["Minimum period of clk_core in the func models, in ps", "",
            table(["Grade", "Period", "SS", "FF"], rows), ""]

    # reference registers, with the grades that share them
    references = {}
    for mode, grade in zip(modes, grades):
        for corner in ("ss", "ff"):
            for line in read_text(checks / f"sdc_source_{mode}_{corner}.txt").splitlines():
                words = line.split()
                if words and words[0] == "reference":
                    clock = "clk_apb" if words[1].startswith("u_apb_regs.") else "clk_core"
                    register = re.sub(r"\$_\w+/CLK$", "", words[1])
                    key = (clock, corner.upper(), register, f"{float(words[2]):.2f} - {float(words[3]):.2f}")
                    references.setdefault(key, []).append(str(grade))
    rows = [list(key) + [", ".join(found)] for key, found in references.items()]
    out += ["Reference registers of the port budgets", "",
            table(["Clock", "Corner", "Register", "Early - late (ps)", "Grades"], rows), ""]

    # written constraints against the source, and the models against the layout
    rows = []
    for mode in modes + ["shift"]:
        for corner in ("ss", "ff"):
            text = read_text(checks / f"sdc_{mode}_{corner}.log")
            setup = re.search(r"worst setup slack ([-\d.]+) ps, ([-\d.]+) from the source", text)
            hold = re.search(r"worst hold slack ([-\d.]+) ps, ([-\d.]+) from the source", text)
            loss = re.search(r"at most ([\d.]+) ps below the source", text)
            if not setup or not hold or not loss:
                fail(f"no slack figures in sdc_{mode}_{corner}.log")
            text = read_text(checks / f"liberty_{mode}_{corner}.log")
            outputs = re.search(r"outputs against the layout, ([\d.]+) ps apart", text)
            inputs = re.search(r"inputs with checks against the layout, ([\d.]+) ps apart", text)
            if not outputs or not inputs:
                fail(f"no comparison figures in liberty_{mode}_{corner}.log")
            rows.append([mode, corner.upper(), f"{float(setup.group(1)):+.2f} ({float(setup.group(2)):+.2f})",
                         f"{float(hold.group(1)):+.2f} ({float(hold.group(2)):+.2f})", loss.group(1),
                         outputs.group(1), inputs.group(1)])
    out += ["Views against the source constraints and the layout", "",
            table(["Mode", "Corner", "Setup SDC (source)", "Hold SDC (source)", "Port slack given up",
                   "Clock-to-output", "Setup and hold"], rows)]
    print("\n".join(out))


if __name__ == "__main__":
    main()
