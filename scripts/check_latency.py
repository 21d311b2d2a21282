#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_latency.py
# Read-to-score and egress latency from the pixel table
# ------------------------------------------------------------------

import argparse
import collections
import sys


LIMIT_CYCLES = 14
RANK_STEP_CYCLES = 1
HEADER = ["frame", "pixel", "read_cycle", "score_cycle", "latency", "read_gap",
          "rank0_cycle", "rank1_cycle", "rank0_latency", "rank1_latency", "tready_held"]

Row = collections.namedtuple("Row", ["frame", "pixel", "latency", "gap", "rank0", "rank1", "held"])


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path} has no pixel table header with the egress columns")
    rows = []
    for number, words in enumerate(lines[1:], 2):
        try:
            frame, pixel, read, score, latency, gap, rank0_cycle, rank1_cycle, rank0, rank1, held = \
                (int(word) for word in words)
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        where = f"frame {frame} pixel {pixel}"
        for cycle, event in ((read, "bank read"), (score, "lane score"),
                             (rank0_cycle, "rank 0 transfer"), (rank1_cycle, "rank 1 transfer")):
            if cycle < 0:
                raise TableError(f"{where} has no {event}")
        for value, expected, name in ((latency, score - read, "latency"), (rank0, rank0_cycle - read, "rank0_latency"),
                                      (rank1, rank1_cycle - read, "rank1_latency")):
            if value != expected:
                raise TableError(f"{path}:{number}: {name} {value} is not {expected}")
        if held not in (0, 1):
            raise TableError(f"{path}:{number}: tready_held {held} is neither 0 nor 1")
        rows.append(Row(frame, pixel, latency, gap, rank0, rank1, held == 1))
    if not rows:
        raise TableError(f"{path} holds no pixel")
    return rows


def spread(counts):
    return ", ".join(f"{cycles} cycles for {count}" for cycles, count in sorted(counts.items()))


# ------------------------------------------------------------------
# Read to score
# ------------------------------------------------------------------

def check_score(rows, pixel_cycles):
    counts = collections.Counter(row.latency for row in rows)
    back_to_back = sum(1 for row in rows if row.gap == pixel_cycles)
    stalled = sum(1 for row in rows if row.gap > pixel_cycles)
    early = [row for row in rows if 0 <= row.gap < pixel_cycles]

    problems = []
    if len(counts) != 1:
        problems.append(f"latency varies ({spread(counts)})")
    if max(counts) > LIMIT_CYCLES:
        problems.append(f"latency {max(counts)} exceeds {LIMIT_CYCLES}")
    if back_to_back == 0 or stalled == 0:
        problems.append(f"{back_to_back} back-to-back and {stalled} stalled pixels, both are needed")
    if early:
        problems.append(f"pixel {early[0].pixel} of frame {early[0].frame} read {early[0].gap} cycles after the last")

    print(f"{len(rows)} pixels: {back_to_back} back to back ({pixel_cycles} cycles apart), {stalled} after a stall; "
          f"latency {spread(counts)}")
    if problems:
        print("FAIL read-to-score latency: " + "; ".join(problems))
        return False
    print(f"PASS read-to-score latency: {next(iter(counts))} cycles for every pixel (limit {LIMIT_CYCLES})")
    return True


# ------------------------------------------------------------------
# Read to egress transfer
# ------------------------------------------------------------------

def check_egress(rows, pixel_cycles):
    held = [row for row in rows if row.held]
    rank0 = collections.Counter(row.rank0 for row in held)
    rank1 = collections.Counter(row.rank1 for row in held)
    steps = collections.Counter(row.rank1 - row.rank0 for row in held)
    back_to_back = sum(1 for row in held if row.gap == pixel_cycles)

    print(f"{len(held)} pixels with TREADY held at 1, {back_to_back} of them back to back; "
          f"rank 0 {spread(rank0) or 'none'}; rank 1 {spread(rank1) or 'none'}")

    problems = []
    if not held:
        problems.append("no pixel left with TREADY held at 1")
    if back_to_back == 0:
        problems.append("no back-to-back pixel with TREADY held at 1")
    if len(rank0) > 1:
        problems.append(f"rank 0 latency varies ({spread(rank0)})")
    if len(rank1) > 1:
        problems.append(f"rank 1 latency varies ({spread(rank1)})")
    for step, count in sorted(steps.items()):
        if step != RANK_STEP_CYCLES:
            problems.append(f"rank 1 follows rank 0 by {step} cycles in {count} of {len(held)} pixels, "
                            f"expected {RANK_STEP_CYCLES}")
    if problems:
        print("FAIL egress latency: " + "; ".join(problems))
        return False
    print(f"PASS egress latency: rank 0 {next(iter(rank0))} cycles, rank 1 {next(iter(rank1))} cycles "
          f"from the bank read, every pixel with TREADY held at 1 ({len(held)})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    rows = read_table(args.table)
    pixel_cycles = -(-64 // args.lanes)
    score_passed = check_score(rows, pixel_cycles)
    egress_passed = check_egress(rows, pixel_cycles)
    return 0 if score_passed and egress_passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"FAIL latency cannot be judged: {error}")
        sys.exit(2)
