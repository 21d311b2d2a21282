#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_stage_balance.py
# Spread of the lane stages' worst data delays
# ------------------------------------------------------------------

import argparse
import sys


SHARE     = 0.15
HEADER    = ["stage", "pattern", "endpoints", "delay_ps"]


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split()[:4] != HEADER:
        raise TableError(f"{path} has no stage table header")
    stages = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) < 4:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        stage, pattern, endpoints, delay = words[:4]
        if delay == "none":
            raise TableError(f"stage {stage} ({pattern}) has {' '.join(words[4:]) or 'no path'}")
        try:
            stages.append((stage, pattern, int(endpoints), float(delay), " ".join(words[4:])))
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
    if len(stages) < 2:
        raise TableError(f"{path} holds {len(stages)} stages, too few to compare")
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    args = parser.parse_args()

    stages = read_table(args.table)
    limit = SHARE * args.period_ps
    slowest = max(stages, key=lambda stage: stage[3])
    fastest = min(stages, key=lambda stage: stage[3])
    spread = slowest[3] - fastest[3]

    print(f"{'stage':<10} {'endpoints':>9} {'delay_ps':>9} {'below_slowest':>13}")
    for stage, _, endpoints, delay, _ in stages:
        print(f"{stage:<10} {endpoints:9d} {delay:9.1f} {slowest[3] - delay:13.1f}")
    verdict = "PASS" if spread <= limit else "FAIL"
    print(f"{verdict} stage balance: spread {spread:.1f} ps from {fastest[0]} to {slowest[0]} "
          f"(limit {limit:.2f} ps, 15% of {args.period_ps:.0f} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"FAIL stage balance cannot be judged: {error}")
        sys.exit(2)
