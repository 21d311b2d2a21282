#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_latency.py
# Read-to-score latency from the testbench's pixel table
# ------------------------------------------------------------------

import argparse
import collections
import sys


LIMIT_CYCLES = 14
HEADER = ["frame", "pixel", "read_cycle", "score_cycle", "latency", "read_gap"]


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path} has no pixel table header")
    rows = []
    for number, words in enumerate(lines[1:], 2):
        try:
            frame, pixel, read, score, latency, gap = (int(word) for word in words)
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        if read < 0 or score < 0:
            raise TableError(f"frame {frame} pixel {pixel} has no {'bank read' if read < 0 else 'lane score'}")
        if latency != score - read:
            raise TableError(f"{path}:{number}: latency {latency} is not {score} - {read}")
        rows.append((frame, pixel, latency, gap))
    if not rows:
        raise TableError(f"{path} holds no pixel")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    rows = read_table(args.table)
    pixel_cycles = -(-64 // args.lanes)
    counts = collections.Counter(latency for _, _, latency, _ in rows)
    back_to_back = sum(1 for *_, gap in rows if gap == pixel_cycles)
    stalled = sum(1 for *_, gap in rows if gap > pixel_cycles)
    early = [(frame, pixel, gap) for frame, pixel, _, gap in rows if 0 <= gap < pixel_cycles]

    problems = []
    if len(counts) != 1:
        spread = ", ".join(f"{latency} cycles for {count}" for latency, count in sorted(counts.items()))
        problems.append(f"latency varies ({spread})")
    if max(counts) > LIMIT_CYCLES:
        problems.append(f"latency {max(counts)} exceeds {LIMIT_CYCLES}")
    if back_to_back == 0 or stalled == 0:
        problems.append(f"{back_to_back} back-to-back and {stalled} stalled pixels, both are needed")
    if early:
        problems.append(f"pixel {early[0][1]} of frame {early[0][0]} read {early[0][2]} cycles after the last")

    print(f"{len(rows)} pixels: {back_to_back} back to back ({pixel_cycles} cycles apart), {stalled} after a stall; "
          "latency " + ", ".join(f"{latency} cycles for {count}" for latency, count in sorted(counts.items())))
    if problems:
        print("FAIL read-to-score latency: " + "; ".join(problems))
        return 1
    print(f"PASS read-to-score latency: {next(iter(counts))} cycles for every pixel (limit {LIMIT_CYCLES})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"FAIL read-to-score latency cannot be judged: {error}")
        sys.exit(2)
