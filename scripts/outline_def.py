#!/usr/bin/env python3
"""Outline, pins and cells of a layout, as a DEF without wires.

usage: outline_def.py DEF [--drop MASTER ...] > OUT

Keeps the header, die area, rows, tracks, vias, pins and the components,
less those of each MASTER given, and leaves out the nets, special nets,
blockages, regions and groups. A level that takes another layout's slot
judges its ports, pins, pin order and outline against this copy, which then
reads without the views of the masters that it drops.
"""

import re
import sys

DROPPED = ("NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")


def main():
    arguments = sys.argv[1:]
    if not arguments or arguments[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 2
    path, rest = arguments[0], arguments[1:]
    masters = set()
    while rest:
        if rest[0] != "--drop" or len(rest) < 2:
            print(__doc__, file=sys.stderr)
            return 2
        masters.add(rest[1])
        rest = rest[2:]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL outline-def: {error}", file=sys.stderr)
        return 1

    out = []
    skipping = None
    components = None
    kept = dropped = 0
    seen = {"DIEAREA": False, "PINS": False, "COMPONENTS": False}
    for line in lines:
        words = line.split()
        word = words[0] if words else ""
        if skipping:
            if word == "END" and words[1:2] == [skipping]:
                skipping = None
            continue
        if word in DROPPED:
            skipping = word
            continue
        if word in seen:
            seen[word] = True
        if word == "COMPONENTS":
            components = []
            continue
        if components is not None:
            if word == "END" and words[1:2] == ["COMPONENTS"]:
                out.append(f"COMPONENTS {kept} ;")
                out.extend(components)
                out.append(line)
                components = None
            elif word == "-":
                if len(words) < 3:
                    print(f"FAIL outline-def: unread component line in {path}: {line.strip()}", file=sys.stderr)
                    return 1
                if words[2] in masters:
                    dropped += 1
                else:
                    kept += 1
                    components.append(line)
            else:
                print(f"FAIL outline-def: component entry on more than one line in {path}: {line.strip()}", file=sys.stderr)
                return 1
            continue
        out.append(line)
    missing = [name for name, found in seen.items() if not found]
    if missing or skipping or components is not None:
        print(f"FAIL outline-def: {path} lacks {', '.join(missing) or 'an END'}", file=sys.stderr)
        return 1
    if masters and not dropped:
        print(f"FAIL outline-def: {path} has no component of {', '.join(sorted(masters))}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
