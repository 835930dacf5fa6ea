#!/usr/bin/env python3
"""Pin table of the block from its final DEF, as CSV and as a grouped reStructuredText table."""

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south", "area")


def read_pins(path, power_layer):
    """Die, units and one entry for each pin shape (power pins: each strap on the power layer)."""
    text, die, dbu = [], None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    sys.exit(f"pin_table: {path}: the die is not a rectangle")
                die = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                       max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
            elif line.startswith("PINS"):
                for line in stream:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    if not (text and die and dbu):
        sys.exit(f"pin_table: {path}: no units, die or pins")

    entries = []
    for entry in " ".join(text).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        power = re.search(r"\+ USE (POWER|GROUND)", entry) is not None
        for port in re.split(r"\+ PORT\b", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not shapes:
                continue
            if not place or place.group(3) != "N":
                sys.exit(f"pin_table: {path}: pin {name} is not placed upright")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in shapes:
                if power and layer != power_layer:
                    continue
                a, b, c, d = int(a), int(b), int(c), int(d)
                rect = (x + min(a, c) - die[0], y + min(b, d) - die[1], x + max(a, c) - die[0], y + max(b, d) - die[1])
                entries.append({"pin": name, "direction": direction, "layer": layer, "power": power, "rect": rect})
    width, height = die[2] - die[0], die[3] - die[1]
    for item in entries:
        rect = item["rect"]
        touching = [edge for edge, hit in (("west", rect[0] <= 0), ("east", rect[2] >= width),
                                           ("south", rect[1] <= 0), ("north", rect[3] >= height)) if hit]
        if item["power"]:
            item["edge"] = "area"
        elif len(touching) == 1:
            item["edge"] = touching[0]
        else:
            sys.exit(f"pin_table: {path}: pin {item['pin']} is not on one edge")
        item["x"] = (rect[0] + rect[2]) / 2 / dbu
        item["y"] = (rect[1] + rect[3]) / 2 / dbu
    return entries


def ordered(entries):
    """Order along each edge: west to east on the north and south edges, south to north on the others."""
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((item for item in entries if item["edge"] == edge), key=lambda item: (item[along], item["pin"]))
        counts = {}
        for order, item in enumerate(members, 1):
            counts[item["pin"]] = counts.get(item["pin"], 0) + 1
            item["order"] = counts[item["pin"]] if edge == "area" else order
            item["along"] = item[along]
    return sorted(entries, key=lambda item: (EDGES.index(item["edge"]), item["along"], item["pin"]))


def groups(entries):
    """Runs of one bus's bits that follow each other along an edge, and single pins."""
    runs = []
    for item in entries:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", item["pin"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (item["pin"], None)
        last = runs[-1] if runs else None
        if (last and last["edge"] == item["edge"] and last["layer"] == item["layer"] and index is not None
                and last["base"] == base and last["last"] is not None and abs(index - last["last"]) == 1
                and (last["step"] in (None, index - last["last"])) and item["order"] == last["orders"][-1] + 1):
            last["step"] = index - last["last"]
            last["last"] = index
            last["orders"].append(item["order"])
            last["along"].append(item["along"])
            continue
        if item["edge"] == "area":
            strap = next((run for run in runs if run["edge"] == "area" and run["base"] == base), None)
            if strap:
                strap["along"].append(item["along"])
                continue
        runs.append({"base": base, "first": index, "last": index, "step": None, "edge": item["edge"],
                     "layer": item["layer"], "orders": [item["order"]], "along": [item["along"]]})
    return runs


def rst_table(entries):
    rows = [("Pins", "Edge", "Layer", "Position (um)", "Order")]
    for run in groups(entries):
        axis = "y" if run["edge"] in ("west", "east") else "x"
        if run["edge"] == "area":
            name = run["base"]
            pitches = {round(b - a, 3) for a, b in zip(run["along"], run["along"][1:])}
            spacing = f" every {pitches.pop():.3f}" if len(pitches) == 1 else ""
            position = f"x {run['along'][0]:.3f} to {run['along'][-1]:.3f}, {len(run['along'])} straps{spacing}"
            order = "-"
        elif run["first"] is None:
            name = run["base"]
            position = f"{axis} {run['along'][0]:.3f}"
            order = str(run["orders"][0])
        elif len(run["orders"]) == 1:
            name = f"{run['base']}[{run['first']}]"
            position = f"{axis} {run['along'][0]:.3f}"
            order = str(run["orders"][0])
        else:
            name = f"{run['base']}[{run['first']}:{run['last']}]"
            position = f"{axis} {run['along'][0]:.3f} to {run['along'][-1]:.3f}"
            order = f"{run['orders'][0]} to {run['orders'][-1]}"
        rows.append((f"``{name}``", run["edge"], run["layer"], position, order))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("csv")
    parser.add_argument("rst")
    parser.add_argument("--power-layer", default="M7")
    args = parser.parse_args()

    entries = ordered(read_pins(args.def_file, args.power_layer))
    with open(args.csv, "w") as stream:
        stream.write(f"# Generated by scripts/pin_table.py from {args.def_file}; positions are pin centres from the die's south-west corner\n")
        stream.write("pin,direction,edge,layer,x_um,y_um,order\n")
        for item in entries:
            stream.write(f"{item['pin']},{item['direction']},{item['edge']},{item['layer']},{item['x']:.3f},{item['y']:.3f},{item['order']}\n")
    table = rst_table(entries)
    with open(args.rst, "w") as stream:
        stream.write(f".. Generated by scripts/pin_table.py from {args.def_file}\n\n" + table)
    print(table, end="")


if __name__ == "__main__":
    main()
