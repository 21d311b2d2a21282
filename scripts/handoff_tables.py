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

    # clock-to-output, from the func models
    models = {corner: model_rows(checks, "func", corner) for corner in ("ss", "ff")}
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
    latency = {}
    sram = {}
    for corner in ("ss", "ff"):
        text = read_text(checks / f"latency_func_{corner}.txt").splitlines()
        for line in text:
            words = line.split()
            if len(words) == 7 and words[0] in ("clk_core", "clk_apb"):
                latency[(words[0], corner)] = words
            elif len(words) == 3 and "u_macro" in words[0]:
                sram.setdefault(words[0], {})[corner] = f"{float(words[1]):.2f} - {float(words[2]):.2f}"
    rows = []
    for clock in ("clk_core", "clk_apb"):
        for corner in ("ss", "ff"):
            if (clock, corner) not in latency:
                fail(f"no latency of {clock} at {corner}")
            words = latency[(clock, corner)]
            rows.append([clock, corner.upper(), f"{float(words[2]):.1f} - {float(words[3]):.1f}",
                         f"{float(words[5]):.1f}", f"{float(words[6]):.1f}"])
    out += ["Clock latency at the pins, in ps", "",
            table(["Clock", "Corner", "All sinks", "Register mean", "Register spread"], rows), ""]
    if len(sram) != 7 or any(len(corners) != 2 for corners in sram.values()):
        fail("the latency files do not give all 7 SRAM macros at both corners")
    rows = [[name, corners["ss"], corners["ff"]] for name, corners in sorted(sram.items())]
    out += ["SRAM clock pin latency in func mode, in ps", "", table(["SRAM macro", "SS", "FF"], rows), ""]

    # minimum period of clk_core in the func models
    periods = []
    for corner in ("ss", "ff"):
        text = read_text(views / f"pallene_rvs_func_{corner}.lib")
        found = re.findall(r'related_pin : "clk_core";\s*timing_type : minimum_period;\s*'
                           r'rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', text)
        if len(found) != 1:
            fail(f"{len(found)} minimum periods of clk_core in pallene_rvs_func_{corner}.lib")
        periods.append(float(found[0]))
    out += [f"minimum period of clk_core: {periods[0]:.1f} ps at SS, {periods[1]:.1f} ps at FF", ""]

    # reference registers and the port slack that plain delays give up
    rows = []
    for corner in ("ss", "ff"):
        for line in read_text(checks / f"sdc_source_func_{corner}.txt").splitlines():
            words = line.split()
            if words and words[0] == "reference":
                clock = "clk_apb" if words[1].startswith("u_apb_regs.") else "clk_core"
                register = re.sub(r"\$_\w+/CLK$", "", words[1])
                rows.append([clock, corner.upper(), register, f"{float(words[2]):.2f} - {float(words[3]):.2f}"])
    out += ["Reference registers of the port budgets", "",
            table(["Clock", "Corner", "Register", "Early - late (ps)"], rows), ""]
    for corner in ("ss", "ff"):
        match = re.search(r"at most ([\d.]+) ps below the source", read_text(checks / f"sdc_func_{corner}.log"))
        if not match:
            fail(f"no port slack figure in sdc_func_{corner}.log")
        out.append(f"port slack below the source constraints at {corner.upper()}: at most {match.group(1)} ps")

    # models against the layout
    outputs, inputs = [], []
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            text = read_text(checks / f"liberty_{mode}_{corner}.log")
            first = re.search(r"outputs against the layout, ([\d.]+) ps apart", text)
            second = re.search(r"inputs with checks against the layout, ([\d.]+) ps apart", text)
            if not first or not second:
                fail(f"no comparison figures in liberty_{mode}_{corner}.log")
            outputs.append(float(first.group(1)))
            inputs.append(float(second.group(1)))
    out.append(f"models against the layout: {max(outputs):.2f} ps (clock-to-output), {max(inputs):.2f} ps "
               "(setup and hold)")
    print("\n".join(out))


if __name__ == "__main__":
    main()
