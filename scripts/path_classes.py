#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py
# Setup endpoints of a timing table grouped by path class
# ------------------------------------------------------------------

import argparse
import fnmatch
import sys


# First match wins. Each rule names the class and the patterns of the
# endpoint or the startpoint that put a path in it.
CLASSES = [
    ("scan",      "scan inputs and scan data pins in function",
     {"start": ["scan_in*"], "end": ["*/SI", "scan_out*"]}),
    ("ingress",   "ingress pins to first flops, and TREADY outputs",
     {"start": ["s_axis_*"], "end": ["s_axis_*"]}),
    ("egress",    "egress TVALID and TDATA, and TREADY in",
     {"start": ["m_axis_*"], "end": ["m_axis_*"]}),
    ("sram",      "SRAM access",
     {"start": ["*.u_macro/*"], "end": ["*.u_macro/*"]}),
    ("apb",       "APB and configuration",
     {"start": ["apb_*", "u_apb_regs.*", "u_config_sync.*"], "end": ["apb_*", "u_apb_regs.*", "u_config_sync.*"]}),
    ("broadcast", "broadcast and its fanout",
     {"start": ["u_broadcast.*"], "end": ["u_broadcast.*", "g_lane*.u_lane.copy_*"]}),
    ("multiply",  "lane multiply and predict",
     {"start": [], "end": ["g_lane*.u_lane.mul_*", "g_lane*.u_lane.pred_*"]}),
    ("minimum",   "24-way wrapped-distance minimum and its index",
     {"start": [], "end": ["g_lane*.u_lane.red_*", "g_lane*.u_lane.sel_*", "g_lane*.u_lane.score_*"]}),
    ("other",     "selector, solver, egress queue and control",
     {"start": ["*"], "end": ["*"]}),
]


class TableError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def classify(endpoint, startpoint):
    for name, _, rule in CLASSES:
        if matches(startpoint, rule["start"]) or matches(endpoint, rule["end"]):
            return name
    raise TableError(f"no class for {startpoint} -> {endpoint}")


def read_setup(path, check):
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "max" or words[2] not in (check, f"output {check}"):
                continue
            if len(words) != 7:
                raise TableError(f"{path}:{number}: unparsed slack line")
            try:
                slack_ps = float(words[4]) * 1000.0
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed slack '{words[4]}'")
            rows.append((slack_ps, words[5], words[6]))
    if not rows:
        raise TableError(f"{path} holds no {check} slack")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--check", default="setup")
    parser.add_argument("--margin-ps", type=float, default=0.0,
                        help="count endpoints below this slack as failing")
    args = parser.parse_args()

    rows = read_setup(args.table, args.check)
    groups = {name: [] for name, _, _ in CLASSES}
    for slack, endpoint, startpoint in rows:
        groups[classify(endpoint, startpoint)].append((slack, endpoint, startpoint))

    failing_total = 0
    print(f"{'class':<10} {'endpoints':>9} {'failing':>8} {'worst_ps':>9}  worst path")
    for name, title, _ in CLASSES:
        members = sorted(groups[name])
        if not members:
            print(f"{name:<10} {0:9d} {0:8d} {'-':>9}  ({title})")
            continue
        failing = sum(1 for slack, _, _ in members if slack < args.margin_ps)
        failing_total += failing
        slack, endpoint, startpoint = members[0]
        print(f"{name:<10} {len(members):9d} {failing:8d} {slack:9.1f}  {startpoint} -> {endpoint}")
    print(f"total      {len(rows):9d} {failing_total:8d} {min(row[0] for row in rows):9.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"FAIL path classes: {error}")
        sys.exit(2)
