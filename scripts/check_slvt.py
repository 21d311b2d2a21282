#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_slvt.py
# Share of SLVT cells among standard cells
# ------------------------------------------------------------------

import argparse
import collections
import sys

import layout_reader


LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    lef, design = layout_reader.read_layout(args.def_path, args.lef, connectivity=False)

    # count by flavour
    counts = collections.Counter()
    for cell in design.cells.values():
        master = cell["master"]
        if lef.is_standard(master):
            counts[layout_reader.vt_flavour(master) or "other"] += 1
    total = sum(counts.values())
    if total == 0:
        raise layout_reader.CheckError("the DEF holds no standard cell")

    share = 100.0 * counts["SL"] / total
    print("cells by flavour: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% ({counts['SL']} of {total} cells, limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout_reader.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL SLVT share cannot be measured: {error}")
        sys.exit(2)
