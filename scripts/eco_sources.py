#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_sources.py
# Patched copy of the sources for the ECO
# ------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_sources: {message}", file=sys.stderr)
    sys.exit(1)


def moved(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser(description="copy the sources and apply the ECO patches")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design file written for the copy")
    parser.add_argument("--patch", action="append", default=[], help="patch, applied in the order given")
    parser.add_argument("sources", nargs="+", help="design file and folders to copy")
    options = parser.parse_args()

    if not options.patch:
        fail("no patch given")

    out = pathlib.Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    for source in options.sources:
        path = pathlib.Path(source)
        if path.is_dir():
            shutil.copytree(path, out / path)
        elif path.is_file():
            shutil.copy2(path, out / path)
        else:
            fail(f"missing source {source}")

    # each patch must apply whole, with no fuzz and no hunk already present
    for patch in options.patch:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
             str(pathlib.Path(patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply")

    # the copy's design file names the copy's files
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix()
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, prefix) for path in bench.get("inc", [])]
    bench["data"] = [moved(path, prefix) for path in bench.get("data", [])]

    # The testbench opens its directed file from the project's root, so the
    # runs that read it are pointed at the copy's file.
    directed = out / "tests" / "cases" / "directed.hex"
    if not directed.is_file():
        fail(f"no directed file {directed}")
    readers = {"+test=directed", "+test=backpressure"}
    bench["plusargs"] = [f"{plusargs} +cases={directed.as_posix()}" if plusargs.split()[0] in readers
                         else plusargs for plusargs in bench["plusargs"]]
    if sum("+cases=" in plusargs for plusargs in bench["plusargs"]) != len(readers):
        fail("the design file lacks a directed or backpressure run")
    if "model" in design:
        design["model"] = moved(design["model"], prefix)
    pathlib.Path(options.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(options.patch)} patches applied in {prefix}, design file {options.design}")


if __name__ == "__main__":
    main()
