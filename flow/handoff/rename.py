#!/usr/bin/env python3
# ------------------------------------------------------------------
# rename.py
# Copy of a hand-off view under another block name
# ------------------------------------------------------------------
"""The view is copied as written, with only the block's name replaced.

A text view (LEF, Verilog, SPEF, Liberty, SDC) is read as words, and a word
that equals an old name as a whole is replaced; a longer word that merely
contains the name is kept. A GDS keeps every record but the structure names
and references that equal an old name."""

import argparse
import pathlib
import re
import struct
import sys

# GDSII record types
STRNAME = 0x0606
SNAME = 0x1206


def fail(message):
    print(f"rename: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", action="append", required=True, metavar="OLD=NEW",
                        help="a name and its replacement; the first is the block's own")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    names = {}
    for entry in arguments.map:
        old, _, new = entry.partition("=")
        if not re.fullmatch(r"\w+", old) or not re.fullmatch(r"\w+", new) or old == new:
            fail(f"unparsed --map {entry}")
        if names.get(old, new) != new:
            fail(f"{old} is mapped twice")
        names[old] = new
    if len(set(names.values())) != len(names) or set(names) & set(names.values()):
        fail("the names do not map one to one")
    return arguments, {old.encode(): new.encode() for old, new in names.items()}


def whole_words(names):
    """Pattern of the names as whole words."""
    choices = b"|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    return re.compile(rb"(?<![A-Za-z0-9_])(?:" + choices + rb")(?![A-Za-z0-9_])")


def rename_text(content, names):
    """Whole words renamed, and the count of each."""
    taken = whole_words(names.values()).search(content)
    if taken:
        fail(f"the view already holds the name {taken.group().decode()}")
    counts = dict.fromkeys(names, 0)

    def replace(match):
        counts[match.group()] += 1
        return names[match.group()]

    return whole_words(names).sub(replace, content), counts


def rename_gds(content, names):
    """Structure names and references renamed, every other record kept byte for byte."""
    counts = dict.fromkeys(names, 0)
    parts = []
    position = start = 0
    while position < len(content):
        if position + 4 > len(content):
            fail(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", content, position)
        if length < 4 or position + length > len(content):
            fail(f"record of {length} bytes at byte {position} runs past the end")
        if kind in (STRNAME, SNAME):
            name = content[position + 4:position + length].rstrip(b"\0")
            if name in names.values():
                fail(f"the GDS already holds the structure {name.decode()}")
            if name in names:
                text = names[name]
                text += b"\0" * (len(text) % 2)
                parts += [content[start:position], struct.pack(">HH", 4 + len(text), kind), text]
                start = position + length
                if kind == STRNAME:
                    counts[name] += 1
        position += length
        # ENDLIB; what follows is padding
        if kind == 0x0400:
            break
    else:
        fail("no ENDLIB record")
    parts.append(content[start:])
    return b"".join(parts), counts


def main():
    arguments, names = parse_arguments()
    source = pathlib.Path(arguments.source)
    try:
        content = source.read_bytes()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    if source.suffix == ".gds":
        renamed, counts = rename_gds(content, names)
    else:
        renamed, counts = rename_text(content, names)

    # the block's own name is in every view
    block = next(iter(names))
    if not counts[block]:
        fail(f"{source} does not name {block.decode()}")
    target = pathlib.Path(arguments.target)
    temporary = target.with_name(f".{target.name}.part")
    temporary.write_bytes(renamed)
    temporary.replace(target)
    found = ", ".join(f"{old.decode()} to {names[old].decode()} {count} time{'' if count == 1 else 's'}"
                      for old, count in counts.items())
    print(f"rename: {target}: {found}")


if __name__ == "__main__":
    main()
