#!/usr/bin/env python3
"""Copy of a DEF with pins moved or swapped as a case file lists."""

import re
import sys

PLACEMENT = re.compile(r"^(\s*\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \) .*)$")
PIN = re.compile(r"^\s*- (\S+)")


def read_edits(path):
    edits = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "move" and len(words) == 4:
                edits.append(("move", words[1], int(words[2]), int(words[3])))
            elif words[0] == "swap" and len(words) == 3:
                edits.append(("swap", words[1], words[2]))
            else:
                sys.exit(f"{path} line {number}: expected 'move PIN DX DY' or 'swap PIN PIN'")
    return edits


def edit_section(lines, edits):
    """Apply the edits to the lines of the PINS section, in place."""
    placements = {}
    name = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            name = match.group(1)
        elif PLACEMENT.match(line) and name is not None:
            placements[name] = index

    def place(pin):
        if pin not in placements:
            sys.exit(f"no placed pin {pin} in the PINS section")
        match = PLACEMENT.match(lines[placements[pin]])
        return match, int(match.group(2)), int(match.group(3))

    for edit in edits:
        if edit[0] == "move":
            _, pin, dx, dy = edit
            match, x, y = place(pin)
            lines[placements[pin]] = f"{match.group(1)}{x + dx} {y + dy}{match.group(4)}\n"
        else:
            _, first, second = edit
            first_match, first_x, first_y = place(first)
            second_match, second_x, second_y = place(second)
            lines[placements[first]] = f"{first_match.group(1)}{second_x} {second_y}{first_match.group(4)}\n"
            lines[placements[second]] = f"{second_match.group(1)}{first_x} {first_y}{second_match.group(4)}\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: edit_pins.py DEF CASE COPY")
    source, case, copy = sys.argv[1:]
    edits = read_edits(case)

    state = "before"
    section = []
    with open(source) as original, open(copy, "w") as edited:
        for line in original:
            if state == "before" and line.startswith("PINS "):
                state = "pins"
            elif state == "pins":
                if not line.startswith("END PINS"):
                    section.append(line)
                    continue
                edit_section(section, edits)
                edited.writelines(section)
                state = "after"
            edited.write(line)
    if state != "after":
        sys.exit(f"{source}: no complete PINS section")

if __name__ == "__main__":
    main()
