#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clock_plan.py
# Clock tree of a sign-off run against the plan
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import sys


# Figures of the sign-off report and the plan's option for each. The
# specification reads the plan's three figures from these, at SS.
FIGURES = [
    ("clock_skew_ns",    "skew_ps",      "skew"),
    ("clock_latency_ns", "insertion_ps", "insertion delay"),
    ("port_skew_ns",     "port_ps",      "port register skew"),
]


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise ReportError(f"{path} is no sign-off report")
    for key, kind in (("name", str), ("figures", dict), ("inputs", dict)):
        if not isinstance(report.get(key), kind) or not report[key]:
            raise ReportError(f"{path} has no {key}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--name", required=True, help="configuration name the run must carry")
    parser.add_argument("--def", dest="def_path", required=True,
                        help="layout DEF the run must have read, as its configuration names it")
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--port-ps", type=float, required=True)
    args = parser.parse_args()

    report = read_report(args.report)
    if report["name"] != args.name:
        raise ReportError(f"{args.report} is of {report['name']}, not {args.name}")

    # A run of an earlier layout must not judge the current one.
    recorded = report["inputs"].get(args.def_path)
    if recorded is None:
        raise ReportError(f"{args.report} did not read {args.def_path}")
    if recorded != sha256(args.def_path):
        raise ReportError(f"{args.report} is of an earlier {args.def_path}; run the sign-off again")

    failed = []
    for figure, option, text in FIGURES:
        value = report["figures"].get(figure)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ReportError(f"{args.report} has no figure {figure}")
        limit = getattr(args, option)
        good = 1000.0 * value <= limit
        print(f"  [{'pass' if good else 'fail'}] {text}: {1000.0 * value:.1f} ps (at most {limit:.0f} ps, {figure})")
        if not good:
            failed.append(text)

    if failed:
        print(f"FAIL clock plan: {len(failed)} of {len(FIGURES)} figures over ({', '.join(failed)}) in {args.report}")
        return 1
    print(f"PASS clock plan: {len(FIGURES)} figures of {args.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"FAIL clock plan cannot be judged: {error}")
        sys.exit(2)
