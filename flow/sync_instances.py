#!/usr/bin/env python3
# ------------------------------------------------------------------
# sync_instances.py
# Instance names of the synchronizers in the RTL
# ------------------------------------------------------------------

import re
import sys

MODULES = ("pallene_sync", "pallene_reset_sync")

INSTANCE = re.compile(
    r"\b(?:" + "|".join(MODULES) + r")\s*"
    r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*\(")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main(paths):
    if not paths:
        sys.exit("sync_instances: no RTL files given")
    names = set()
    for path in paths:
        with open(path, encoding="utf-8") as source:
            text = strip_comments(source.read())
        for match in INSTANCE.finditer(text):
            names.add(match.group(1))
    print(" ".join(sorted(names)))


if __name__ == "__main__":
    main(sys.argv[1:])
