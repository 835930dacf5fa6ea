#!/usr/bin/env python3
# Checksum of a layout's base layers, read from its DEF
#
# The base layers are what the cells and SRAMs draw: every component's master,
# place and orientation, fill, taps and spare cells included, and the die
# area. Instance names are on no mask and are left out, so that renamed
# spare flops keep the checksum. Wires, vias and pins are left out.
#
# A released layout that has no metal revision is kept whole instead: the
# checksum of its entire DEF.
#
#   base_layers.py hash DEF
#   base_layers.py check DEF RECORD NAME        fails unless DEF's base layers match NAME's line in RECORD
#   base_layers.py check-file DEF RECORD NAME   fails unless the whole DEF matches NAME's line in RECORD
import hashlib
import re
import sys


def base_layers(path):
    lines = []
    section = False
    die = None
    for line in open(path):
        if line.startswith("DIEAREA"):
            die = line.strip()
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            section = False
        elif section and line.strip().startswith("-"):
            match = re.match(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if not match:
                raise SystemExit(f"FAIL base-layers: unread component line in {path}: {line.strip()}")
            lines.append(" ".join(match.groups()))
    if die is None or not lines:
        raise SystemExit(f"FAIL base-layers: {path} has no DIEAREA or no placed component")
    lines.sort()
    digest = hashlib.sha256("\n".join([die] + lines).encode()).hexdigest()
    return digest, len(lines)


def recorded_checksum(record, name):
    recorded = None
    for line in open(record):
        words = line.split()
        if len(words) >= 2 and not line.startswith("#") and words[0] == name:
            recorded = words[1]
    return recorded


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "check-file":
        path, record, name = sys.argv[2:]
        try:
            with open(path, "rb") as layout:
                digest = hashlib.sha256(layout.read()).hexdigest()
        except OSError as error:
            print(f"FAIL release-def: {error}")
            return 1
        recorded = recorded_checksum(record, name)
        if recorded is None:
            print(f"FAIL release-def: {record} has no checksum for {name}")
            return 1
        if digest != recorded:
            print(f"FAIL release-def: {path} has checksum {digest}, not {name}'s recorded {recorded}")
            return 1
        print(f"PASS release-def: {path} matches {name}'s recorded final DEF {digest}")
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "hash":
        digest, count = base_layers(sys.argv[2])
        print(f"{digest} {count} components")
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        path, record, name = sys.argv[2:]
        digest, count = base_layers(path)
        recorded = recorded_checksum(record, name)
        if recorded is None:
            print(f"FAIL base-layers: {record} has no checksum for {name}")
            return 1
        if digest != recorded:
            print(f"FAIL base-layers: {path} has base layers {digest} ({count} components), not {name}'s recorded {recorded}")
            return 1
        print(f"PASS base-layers: {path} matches {name}'s recorded base layers {digest} ({count} components)")
        return 0
    print("usage: base_layers.py hash DEF | check DEF RECORD NAME | check-file DEF RECORD NAME")
    return 2


if __name__ == "__main__":
    sys.exit(main())
