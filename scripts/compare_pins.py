#!/usr/bin/env python3
"""Pins of a revised xtc layout against those of the reference layout."""

import argparse
import sys

EDGES = ("north", "west", "east", "south")

# Shape corner (x, y) relative to the pin origin, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

LAYER_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")

    @property
    def placed(self):
        return bool(self.ports) and all(port["origin"] is not None and port["shapes"] for port in self.ports)

    def shapes(self):
        """Absolute shapes as (layer, x_low, y_low, x_high, y_high), sorted."""
        result = []
        for port in self.ports:
            x0, y0 = port["origin"]
            turn = ORIENTATIONS[port["orient"]]
            for layer, (ax, ay, bx, by) in port["shapes"]:
                ax, ay = turn(ax, ay)
                bx, by = turn(bx, by)
                result.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
        return sorted(result)

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def box(self):
        shapes = self.shapes()
        return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))

    def center(self):
        x_low, y_low, x_high, y_high = self.box()
        return (x_low + x_high) / 2, (y_low + y_high) / 2


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}


def statements(lines, first_line, path):
    """Split lines into statements of (word, line number), each ended by ';'."""
    words = []
    for number, line in enumerate(lines, first_line):
        for word in line.split("#", 1)[0].split():
            if word == ";":
                yield words
                words = []
            else:
                words.append((word, number))
    if words:
        raise DefError(f"{path} line {words[0][1]}: statement without ';' at the end of the PINS section")


def word_at(words, index, path):
    if index >= len(words):
        raise DefError(f"{path} line {words[-1][1]}: the statement ends early")
    return words[index][0]


def number(words, index, path):
    word = word_at(words, index, path)
    line = words[index][1]
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{path} line {line}: expected a number, found '{word}'") from None


def point(words, index, path):
    """A point '( x y )' at words[index], and the index after it."""
    if index + 3 >= len(words) or words[index][0] != "(" or words[index + 3][0] != ")":
        line = words[min(index, len(words) - 1)][1]
        raise DefError(f"{path} line {line}: expected a point '( x y )'")
    return (number(words, index + 1, path), number(words, index + 2, path)), index + 4


def parse_pin(words, path):
    if len(words) < 2 or words[0][0] != "-":
        raise DefError(f"{path} line {words[0][1]}: expected '- NAME' to start a pin, found '{words[0][0]}'")
    pin = Pin(words[1][0], words[1][1])
    port = None
    index = 2
    while index < len(words):
        word, line = words[index]
        if word != "+" or index + 1 >= len(words):
            raise DefError(f"{path} line {line}: cannot read '{word}' in pin {pin.name}")
        key = words[index + 1][0]
        index += 2
        if key == "NET":
            pin.net = word_at(words, index, path)
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin.direction = word_at(words, index, path)
            index += 1
        elif key == "USE":
            pin.use = word_at(words, index, path)
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin.ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orient": "N"}
                pin.ports.append(port)
            layer = word_at(words, index, path)
            index += 1
            while index < len(words) and words[index][0] in LAYER_OPTIONS:
                number(words, index + 1, path)
                index += 2
            low, index = point(words, index, path)
            high, index = point(words, index, path)
            port["shapes"].append((layer, low + high))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "origin": None, "orient": "N"}
                pin.ports.append(port)
            port["origin"], index = point(words, index, path)
            orient = word_at(words, index, path)
            if orient not in ORIENTATIONS:
                raise DefError(f"{path} line {line}: unknown orientation '{orient}' of pin {pin.name}")
            port["orient"] = orient
            index += 1
        else:
            raise DefError(f"{path} line {line}: cannot read '+ {key}' in pin {pin.name}")
    return pin


def read_layout(path):
    """Units, die area and pins of a DEF, read up to the end of its PINS section."""
    layout = Layout(path)
    try:
        def_file = open(path)
    except OSError as error:
        raise DefError(f"cannot open {path} ({error.strerror})") from None
    with def_file:
        declared = None
        section = []
        section_start = None
        for line_number, line in enumerate(def_file, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        raise DefError(f"{path} line {line_number}: cannot read the UNITS line")
                    layout.units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    tokens = [(word, line_number) for word in words[1:] if word != ";"]
                    if len(tokens) != 8:
                        raise DefError(f"{path} line {line_number}: the die area is not one rectangle")
                    low, _ = point(tokens, 0, path)
                    high, _ = point(tokens, 4, path)
                    layout.die = (min(low[0], high[0]), min(low[1], high[1]),
                                  max(low[0], high[0]), max(low[1], high[1]))
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path} line {line_number}: cannot read the PINS line")
                    declared = int(words[1])
                    section_start = line_number + 1
                continue
            if words[:2] == ["END", "PINS"]:
                break
            section.append(line)
        else:
            if declared is None:
                raise DefError(f"{path}: no PINS section")
            raise DefError(f"{path}: the PINS section has no END PINS")
    if layout.die is None:
        raise DefError(f"{path}: no DIEAREA ahead of the PINS section")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS ahead of the PINS section")

    for words in statements(section, section_start, path):
        pin = parse_pin(words, path)
        if pin.name in layout.pins:
            raise DefError(f"{path} line {pin.line}: pin {pin.name} is given twice")
        layout.pins[pin.name] = pin
    if len(layout.pins) != declared:
        raise DefError(f"{path}: the PINS section declares {declared} pins and holds {len(layout.pins)}")
    return layout


def edge_of(pin, die):
    """Die edge that the pin touches, or None when it touches none or several."""
    x_low, y_low, x_high, y_high = pin.box()
    touched = [edge for edge, touches in (("north", y_high == die[3]), ("west", x_low == die[0]),
                                          ("east", x_high == die[2]), ("south", y_low == die[1])) if touches]
    return touched[0] if len(touched) == 1 else None


def compare(reference, revision, exact=False):
    """Differences as (pin, text), and the count of signal pins on each edge."""
    units = reference.units

    def at(pin):
        x, y = pin.center()
        return f"({x / units:.3f}, {y / units:.3f})"

    differences = []
    if revision.units != units:
        differences.append(("-", f"{revision.units} database units a micron in the revision, {units} in the reference"))
        return differences, {}

    for name in sorted(set(reference.pins) - set(revision.pins)):
        differences.append((name, "lost, the revision has no such pin"))
    for name in sorted(set(revision.pins) - set(reference.pins)):
        differences.append((name, "added, the reference has no such pin"))

    counts = dict.fromkeys(EDGES, 0)
    south = []
    for name in sorted(set(reference.pins) & set(revision.pins)):
        old = reference.pins[name]
        new = revision.pins[name]
        if (old.direction, old.use) != (new.direction, new.use):
            differences.append((name, f"{new.direction} {new.use} in the revision, {old.direction} {old.use} in the reference"))
        if old.supply:
            continue
        if not old.placed or not new.placed:
            differences.append((name, "not placed in the " + ("reference" if not old.placed else "revision")))
            continue

        edge = edge_of(old, reference.die)
        if edge is None:
            differences.append((name, f"on no single edge of the reference's die, at {at(old)}"))
            continue
        counts[edge] += 1
        new_edge = edge_of(new, revision.die)

        if edge != "south" or exact:
            if new.shapes() != old.shapes():
                differences.append((name, f"{edge} pin moved or changed, {' '.join(new.layers())} at {at(new)} "
                                          f"in the revision, {' '.join(old.layers())} at {at(old)} in the reference"))
            elif new_edge != edge:
                differences.append((name, f"{edge} pin kept in place but off the {edge} edge of the revision's die"))
            continue

        south.append(name)
        if new.layers() != old.layers():
            differences.append((name, f"south pin on {' '.join(new.layers())} in the revision, "
                                      f"{' '.join(old.layers())} in the reference"))
        if new_edge != "south":
            differences.append((name, f"south pin at {at(new)}, off the revision's south edge "
                                      f"(y = {revision.die[1] / units:.3f})"))

    # West-to-east order of the south pins
    old_order = sorted(south, key=lambda name: reference.pins[name].center()[0])
    new_order = sorted(south, key=lambda name: revision.pins[name].center()[0])
    for place, (old_name, new_name) in enumerate(zip(old_order, new_order), 1):
        if old_name != new_name:
            differences.append((new_name, f"south pin {place} from the west in the revision, "
                                          f"{old_order.index(new_name) + 1} in the reference"))
    for layout, order in ((reference, old_order), (revision, new_order)):
        for west_name, east_name in zip(order, order[1:]):
            if layout.pins[west_name].center()[0] == layout.pins[east_name].center()[0]:
                where = "reference" if layout is reference else "revision"
                differences.append((east_name, f"south pin at the same x as {west_name} in the {where}"))
    return differences, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="final DEF of the reference layout (revision A)")
    parser.add_argument("revision", help="final DEF of the revised layout (revision B)")
    parser.add_argument("--exact", action="store_true",
                        help="hold the south edge's pins in place too, as for a layout in the reference's slot")
    arguments = parser.parse_args()

    try:
        reference = read_layout(arguments.reference)
        revision = read_layout(arguments.revision)
    except DefError as error:
        print(f"FAIL check-pins: {error}")
        return 2

    differences, counts = compare(reference, revision, arguments.exact)
    for name, text in differences:
        print(f"FAIL pin {name}: {text}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"FAIL check-pins: {len(differences)} difference{plural} between {arguments.reference} and {arguments.revision}")
        return 1

    supplies = sorted(name for name, pin in reference.pins.items() if pin.supply)
    signals = sum(counts.values())
    south = "in place" if arguments.exact else f"in order on y = {revision.die[1] / revision.units:.3f}"
    print(f"PASS check-pins: {signals} signal pins kept (north {counts['north']}, west {counts['west']}, "
          f"east {counts['east']} in place, south {counts['south']} {south}), "
          f"supply pins {', '.join(supplies) or 'none'} in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
