#!/usr/bin/env python3
"""Read-back checks of the hand-off views of xtc against the final DEF, the netlist and the budgets."""

# How a Liberty arc maps onto the port budgets
#
# The constraints count each port budget B from the mean clock arrival L at
# the registers: set_input_delay and set_output_delay take a register clock
# pin near that mean as -reference_pin. The model counts from the edge at the
# block's clock pin instead. The session that writes the model measures L in
# that frame, after an ideal edge at the pin, so we read every table at a
# clock transition of 0.
#
# Inputs. Data launched outside at L + B reaches the pin at L + B after the
# edge, and the model's setup S asks for it S before the next edge. With the
# period T and the setup uncertainty U, which the model leaves out:
#
#     L + B + S + U <= T
#
# Outputs. The model's delay D counts from the edge at the clock pin, and the
# data is captured outside at T + L, less the budget B:
#
#     D + U + B <= T + L
#
# On-chip variation. The timer derates the reference pin's own latency like
# any other, late where it launches an input and early where it captures an
# output, so L becomes k_late * L or k_early * L with the derates k of the
# constraints. This is the stricter reading: the sign-off timer captures an
# output at the reference pin's late arrival, which gave pix_out_data[22]
# 34 ps more slack on the same parasitics.
#
# The writer stores setup and hold with the variation in them, but
# clock-to-output delays without it, for a top to derate like those of any
# cell. We do the same: late delays times k_late, early ones times k_early. A
# delay table's load is the whole net, so the port's own wire, which the model
# gives as the pin's capacitance, is added to the load of the constraints.
#
# Hold at the fast corner follows from the least budgets b (0 here) and the
# hold uncertainty Uh, with H the model's hold and Dmin its early delay:
#
#     inputs:   H + Uh <= b + k_early * L
#     outputs:  k_late * L + Uh <= b + k_early * Dmin
#
# The margins are read at the transitions that sign-off's BUFx4 drivers give
# at the ports, and again at ideal edges, where they must agree with the port
# slacks of the session that wrote the model. There a margin may exceed the
# slack by the reference pin's own distance from the derated mean, at most
# AGREEMENT, and fall below it by the reconvergence credit that the timer
# gives between the reference pin and the launching register.
#
# Shift mode. Both clocks run at the tester's period from edges that coincide
# at the pins, so L is always that of the clock which the constraints time the
# port on, whichever clock's registers capture it. scan_en and test_mode reach
# registers of both clocks, and their arcs relate to both.
#
# Minimum period. The writer gives each clock the mode's period less the worst
# setup slack between that clock's registers in its session, so the model must
# agree with the session's record to within PERIOD_AGREEMENT.

import argparse
import csv
import fnmatch
import os
import re
import struct
import sys
import tomllib

DESIGN = "xtc"
CHECKS = ("views", "lef", "liberty", "spef", "budgets", "shift-liberty", "shift-budgets", "period", "pins", "sdc")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Period variables of the constraints, by clock
PERIODS = {"clk": "core_period", "apb_clk": "apb_period"}

# Settings that the views' SDC must take from the mode's constraints
SETTINGS = ("core_period", "apb_period", "crossing_bound", "port_share")

# Ports whose arcs and budgets the shift views must hold
SCAN_PORTS = ("scan_en", "test_mode", "scan_in[*]", "scan_out[*]")

# Input transitions, ps, as sign-off's BUFx4 drivers give them at the ports
DATA_TRANSITION = {"ss": 19.0, "ff": 9.0}

# Most that a margin at ideal edges may exceed the model session's port slack, ps
AGREEMENT = 10.0

# Most that a minimum period may differ from the model session's reading, ps
PERIOD_AGREEMENT = 1.0

# Program that writes the SPEF of sign-off's extraction
SPEF_PROGRAM = "OpenROAD"

# Budget variables of the constraints and their clocks, by the specification's port entry
SDC_BUDGETS = {"pix_in_*": ("pix_in_budget", "clk"), "eye_*": ("eye_budget", "clk"),
               "pix_out_*": ("pix_out_budget", "clk"), "apb_p*": ("apb_budget", "apb_clk")}

results = []


class CheckError(Exception):
    pass


def report(check, ok, text, details=()):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} handoff-{check}: {text}")
    for line in details:
        print(f"  {line}")


def fail_if(condition, text):
    if condition:
        raise CheckError(text)


# DEF

def read_def(path):
    """Units, die, design name and pins (name: direction, use, shapes) up to the end of PINS."""
    dbu, die, design, pins = None, None, None, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                fail_if(len(points) != 2, f"{path}: the die is not a rectangle")
                (x0, y0), (x1, y1) = points
                die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[:1] == ["PINS"]:
                pins = read_def_pins(stream, path)
                break
    fail_if(None in (dbu, die, design) or not pins, f"{path}: no units, die, design or pins")
    return dbu, die, design, pins


def read_def_pins(stream, path):
    pins = {}
    text = []
    for line in stream:
        if line.startswith("END PINS"):
            break
        text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        fail_if(words[0] != "-", f"{path}: unread pin entry '{' '.join(words[:6])}'")
        name = words[1]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        port, index = [], 2
        ports = [port]
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] == "PORT":
                port = []
                ports.append(port)
                index += 2
            elif word == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                numbers = [int(w) for w in words[index + 3:index + 13] if re.fullmatch(r"-?\d+", w)][:4]
                port.append(("shape", layer, numbers))
                index += 3
                while words[index] != ")" or words[index + 1] == "(":
                    index += 1
                index += 1
            elif word == "+" and words[index + 1] in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                fail_if(orient != "N", f"{path}: pin {name} has orientation {orient}")
                port.append(("place", x, y))
                index += 7
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin {name} has a {words[index + 1]}, which is not read")
            else:
                index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                fail_if(any(item[0] == "shape" for item in port), f"{path}: pin {name} has a port without a place")
                continue
            _, x, y = places[0]
            for item in port:
                if item[0] == "shape":
                    _, layer, (a, b, c, d) = item
                    pin["shapes"].append((layer, (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))))
        pins[name] = pin
    return pins


def is_power(pin):
    return pin["use"] in ("POWER", "GROUND")


def edge_of(rect, die):
    x0, y0, x1, y1 = die
    touching = [name for name, hit in (("west", rect[0] <= x0), ("east", rect[2] >= x1),
                                       ("south", rect[1] <= y0), ("north", rect[3] >= y1)) if hit]
    return touching[0] if len(touching) == 1 else None


# Netlist

def read_netlist(path):
    """Module name, ports (bit: direction), nets and their terminal counts, instances and their pins."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    fail_if(not module or module.group(1) != DESIGN, f"{path}: no module {DESIGN}")
    body = text[module.end():text.index("endmodule", module.end())]
    statements = body.split(";")
    ports, wires, instances = {}, set(), {}
    terminals = {}
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in bus.group(4).replace(",", " ").split():
                if bus.group(2) is not None:
                    low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = bus.group(1)
                else:
                    ports[name] = bus.group(1)
        elif words[0] == "wire":
            bus = re.match(r"\s*wire\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in bus.group(3).replace(",", " ").split():
                name = name.lstrip("\\")
                if bus.group(1) is not None:
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    wires.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    wires.add(name)
        elif words[0] == "assign":
            raise CheckError(f"{path}: an assign statement is not read ({statement.strip()[:60]})")
        else:
            instance = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            fail_if(not instance, f"{path}: unread statement '{statement.strip()[:60]}'")
            cell, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                nets = [net.strip().lstrip("\\") for net in expression.strip("{} \n").split(",")]
                pins[pin] = nets
                for net in nets:
                    if net and "'" not in net:
                        terminals[net] = terminals.get(net, 0) + 1
            instances[name.lstrip("\\")] = (cell, pins)
    for port in ports:
        terminals[port] = terminals.get(port, 0) + 1
    return ports, wires | set(ports), terminals, instances


# LEF

def read_lef(path):
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": {}}
    pin, section, layer, seen_macro = None, None, None, False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            fail_if(words[1] != DESIGN, f"{path}: macro {words[1]} is not {DESIGN}")
            seen_macro = True
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "CLASS" and not pin:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(word) for word in words[1:5]]
            rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, rect))
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{path}:{number}: {key} shapes are not read")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    fail_if(not seen_macro or macro["size"] is None, f"{path}: no MACRO {DESIGN} with a SIZE")
    return macro


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for token in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield token.group(0)


def read_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, groups)."""
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    attributes.setdefault(name, []).append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"{path}: unread Liberty text near '{' '.join(tokens[position:position + 6])}'")
        position += 1
        return (kind, arguments, attributes, children)

    fail_if(tokens[:2] != ["library", "("], f"{path}: not a Liberty library")
    end = tokens.index(")")
    position = end + 2
    try:
        library = group("library", [t.strip('"') for t in tokens[2:end]])
    except (IndexError, ValueError) as error:
        raise CheckError(f"{path}: the Liberty text ends early ({error})")
    return library


def liberty_cell(path):
    library = read_liberty(path)
    _, _, attributes, groups = library
    units = {"1ps": 1.0, "1ns": 1000.0}
    fail_if(attributes.get("time_unit") not in units, f"{path}: time unit {attributes.get('time_unit')}")
    scale = units[attributes["time_unit"]]
    load = attributes.get("capacitive_load_unit", [["1", "ff"]])[0]
    load_scale = float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1].lower()]
    templates = {args[0]: (attrs, ) for kind, args, attrs, _ in groups if kind == "lu_table_template"}
    cells = [g for g in groups if g[0] == "cell" and g[1] == [DESIGN]]
    fail_if(len(cells) != 1, f"{path}: no cell {DESIGN}")
    pins = {}

    def collect(children):
        for kind, args, attrs, inner in children:
            if kind == "bus":
                collect(inner)
            elif kind == "pin":
                for name in expand_bits(args[0]):
                    arcs = []
                    for timing in (g for g in inner if g[0] == "timing"):
                        tables = {}
                        for table_kind, table_args, table_attrs, _ in timing[3]:
                            if "values" in table_attrs:
                                tables[table_kind] = make_table(templates, table_args, table_attrs, path)
                        arcs.append({"type": timing[2].get("timing_type", "combinational"),
                                     "related": timing[2].get("related_pin"), "tables": tables})
                    pins[name] = {"direction": attrs.get("direction"), "clock": attrs.get("clock") == "true",
                                  "capacitance": float(attrs.get("capacitance", 0)), "arcs": arcs}

    collect(cells[0][3])
    return {"pins": pins, "time": scale, "load": load_scale, "attributes": attributes}


def expand_bits(name):
    bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    low, high = sorted((int(bus.group(2)), int(bus.group(3))))
    return [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]


def make_table(templates, args, attrs, path):
    template = templates.get(args[0], ({},))[0] if args and args[0] != "scalar" else {}
    variables, indices = [], []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        index = attrs.get(f"index_{axis}", template.get(f"index_{axis}"))
        if variable and index:
            variables.append(variable)
            indices.append([float(v) for v in index[0][0].split(",")])
    rows = [[float(v) for v in row.split(",")] for row in attrs["values"][0]]
    if len(indices) == 2:
        fail_if(len(rows) != len(indices[0]) or any(len(r) != len(indices[1]) for r in rows), f"{path}: table size")
    return {"variables": variables, "indices": indices, "rows": rows}


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index)) if index[i] >= x), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(table, **point):
    """Value of a table at named variables (clock, data, load), by linear inter- and extrapolation."""
    names = {"related_pin_transition": "clock", "constrained_pin_transition": "data",
             "input_net_transition": "clock", "total_output_net_capacitance": "load"}
    coordinates = [point[names[variable]] for variable in table["variables"]]
    rows = table["rows"]
    if not coordinates:
        return rows[0][0]
    if len(coordinates) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(table["indices"][0], flat, coordinates[0])
    column = [interpolate(table["indices"][1], row, coordinates[1]) for row in rows]
    return interpolate(table["indices"][0], column, coordinates[0])


# SPEF

def read_spef(path):
    names, nets, header = {}, set(), {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = names.get(key, key)
                nets.add(name)
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = "ports"
            elif section is None and line.startswith("*"):
                words = line.split(None, 1)
                header[words[0]] = words[1].strip().strip('"') if len(words) > 1 else ""
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = re.sub(r"\\(.)", r"\1", name.strip())
    fail_if(header.get("*DESIGN") != DESIGN, f"{path}: *DESIGN is {header.get('*DESIGN')}, not {DESIGN}")
    fail_if(not nets, f"{path}: no *D_NET")
    return header, nets


# GDS

def gds_structures(path):
    """Structure names and the names they place, from the stream's records."""
    data = open(path, "rb").read()
    fail_if(len(data) < 4 or data[2:4] != b"\x00\x02", f"{path}: no GDSII HEADER record")
    structures, placed, current, position, ended = [], set(), None, 0, False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        fail_if(length < 4, f"{path}: broken record at byte {position}")
        payload = data[position + 4:position + length]
        if kind == 0x0606:
            current = payload.rstrip(b"\x00").decode()
            structures.append(current)
        elif kind == 0x1206:
            placed.add(payload.rstrip(b"\x00").decode())
        elif kind == 0x0400:
            ended = True
            break
        position += length
    fail_if(not ended, f"{path}: no ENDLIB record")
    return structures, placed


# Specification and constraints

def read_limits(path):
    limits = tomllib.load(open(path, "rb"))
    if "include" in limits:
        base = read_limits(limits.pop("include"))
        for key, value in limits.items():
            if isinstance(value, dict) and isinstance(base.get(key), dict):
                base[key].update(value)
            else:
                base[key] = value
        return base
    return limits


def first_entry(entries, name, mode):
    for entry in entries:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return entry
    return None


def mode_files(configuration, folder):
    """Each mode's constraint file as the sign-off configuration names it, and the copy in folder that is read."""
    files = {}
    for entry in configuration.get("mode", []):
        if entry.get("name") in MODES:
            fail_if(len(entry.get("sdc", [])) != 1, f"the sign-off mode {entry['name']} has not exactly one constraint file")
            named = entry["sdc"][0]
            files[entry["name"]] = (named, os.path.join(folder, os.path.basename(named)))
    missing = [mode for mode in MODES if mode not in files]
    fail_if(missing, f"the sign-off configuration has no mode {' '.join(missing)}")
    return files


def read_constraints(path):
    """A mode's constraint file, the name and text of the file that it sources, and both as one text."""
    mode = open(path).read()
    source = re.search(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", mode, re.M)
    fail_if(not source, f"{os.path.basename(path)} sources no shared constraints")
    common = open(os.path.join(os.path.dirname(path), source.group(1))).read()
    whole = mode[:source.start()] + common + mode[source.end():]
    return mode, source.group(1), common, whole


def sdc_settings(text):
    """Values of SETTINGS once the text has run; a default under 'if {![info exists NAME]}' counts only where unset."""
    values, guarded = {}, None
    for line in text.splitlines():
        guard = re.fullmatch(r"if \{!\[info exists (\w+)\]\} \{\s*", line)
        if guard:
            guarded = guard.group(1)
            continue
        if guarded and line.strip() == "}":
            guarded = None
            continue
        found = re.fullmatch(r"(\s*)set (\w+) ([\d.]+)\s*", line)
        if not found or found.group(2) not in SETTINGS:
            continue
        name, value = found.group(2), float(found.group(3))
        if not found.group(1):
            values[name] = value
        elif guarded == name:
            values.setdefault(name, value)
    return values


def constraint_numbers(path):
    """The numbers of one mode's constraints that the checks rest on."""
    mode, common_name, common, _ = read_constraints(path)
    name = os.path.basename(path)
    numbers = {}
    for variable in PERIODS.values():
        found = re.search(rf"^set {variable} ([\d.]+)", mode, re.M)
        fail_if(not found, f"no {variable} in {name}")
        numbers[variable] = float(found.group(1))
    for side in ("setup", "hold"):
        found = re.search(rf"^set_clock_uncertainty -{side} ([\d.]+) \[all_clocks\]", common, re.M)
        fail_if(not found, f"no {side} uncertainty in {common_name}")
        numbers[f"uncertainty_{side}"] = float(found.group(1))
    for side in ("early", "late"):
        found = re.search(rf"^set_timing_derate -{side} ([\d.]+) -cell_delay -net_delay\s*$", common, re.M)
        fail_if(not found, f"no {side} derate in {common_name}")
        numbers[f"derate_{side}"] = float(found.group(1))
    # The mode's port_share, where it gives one, replaces the default budgets.
    share = re.search(r"^set port_share ([\d.]+)", mode, re.M)
    numbers["port_share"] = float(share.group(1)) if share else None
    default_branch = common[common.index("} else {"):]
    for variable, clock in SDC_BUDGETS.values():
        if share:
            numbers[variable] = numbers["port_share"] * numbers[PERIODS[clock]]
            continue
        found = re.search(rf"^\s*set {variable} ([\d.]+)", default_branch, re.M)
        fail_if(not found, f"no {variable} in {common_name}")
        numbers[variable] = float(found.group(1))
    share = re.search(r"^set scan_budget \[expr \{([\d.]+) \* \$core_period\}\]", common, re.M)
    apb_share = re.search(r"^set apb_scan_budget \[expr \{([\d.]+) \* \$apb_period\}\]", common, re.M)
    fail_if(not share or not apb_share, f"no scan budgets in {common_name}")
    numbers["scan_share"] = float(share.group(1))
    numbers["apb_scan_share"] = float(apb_share.group(1))
    loads = []
    for value, target in re.findall(r"^set_load ([\d.]+) (.+)$", common, re.M):
        if target.strip() == "[all_outputs]":
            loads.append((["*"], float(value)))
        else:
            ports = re.fullmatch(r"\[get_ports \{(.+)\}\]", target.strip())
            fail_if(not ports, f"unread set_load target {target}")
            loads.append((ports.group(1).split(), float(value)))
    fail_if(not loads, f"no set_load in {common_name}")
    numbers["loads"] = loads
    numbers["case"] = re.findall(r"^set_case_analysis \d \[get_ports (\S+?)\]", mode, re.M)
    numbers["clocks"] = {port: numbers[variable] for variable, port in
                         re.findall(r"^create_clock -name \S+ -period \$(\w+) \[get_ports (\S+?)\]", common, re.M)}
    fail_if(not numbers["clocks"], f"no create_clock in {common_name}")
    numbers["no_hold"] = sum((group.split() for group in
                              re.findall(r"^set_false_path -hold -from \[get_ports \{([^}]+)\}\]\s*$", common, re.M)), [])
    return numbers


def port_load(numbers, port):
    value = None
    for patterns, load in numbers["loads"]:
        if any(fnmatch.fnmatchcase(port, p) for p in patterns):
            value = load
    return value


def read_record(path):
    """A timing session's record: reference pins, mean arrivals, worst slacks between registers, port slacks and clocks."""
    record = {"reference": {}, "port": {}, "mean": {}, "internal": {}, "clock": {}}
    for line in open(path):
        words = line.split()
        if words[:1] == ["reference"] and len(words) == 3:
            record["reference"][words[1]] = words[2]
        elif words[:1] == ["mean"] and len(words) == 3:
            record["mean"][words[1]] = float(words[2])
        elif words[:1] == ["internal"] and len(words) == 3:
            record["internal"][words[1]] = None if words[2] == "none" else float(words[2])
        elif words[:1] == ["port"] and len(words) in (4, 5):
            record["port"][words[1]] = (words[2], words[3])
            if len(words) == 5:
                record["clock"][words[1]] = None if words[4] == "none" else words[4]
        elif words:
            raise CheckError(f"{path}: unread line '{line.strip()}'")
    return record


def model_name(mode, corner):
    return f"xtc_{corner}" if mode == "func" else f"xtc_{mode}_{corner}"


def model(args, mode, corner):
    """The Liberty view of one mode and corner, read once."""
    if (mode, corner) not in args.models:
        path = os.path.join(args.views, model_name(mode, corner) + ".lib")
        fail_if(not os.path.isfile(path), f"{path} is missing")
        args.models[mode, corner] = dict(liberty_cell(path), corner=corner)
    return args.models[mode, corner]


def session(args, mode, corner):
    """The record of the session that wrote the Liberty view of one mode and corner."""
    name = f"timing_{corner}.txt" if mode == "func" else f"timing_{mode}_{corner}.txt"
    fail_if(not args.records, f"no records folder for {name}")
    path = os.path.join(args.records, name)
    fail_if(not os.path.isfile(path), f"{path} is missing")
    return read_record(path)


def is_scan_port(name):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in SCAN_PORTS)


# Checks

def check_views(args):
    files = ["xtc.v", "xtc.gds", "xtc.lef", "xtc_pins.csv"] + [f"{model_name(m, c)}.lib" for m in MODES for c in CORNERS] \
        + [f"xtc_{c}.spef" for c in CORNERS] + [f"xtc_{m}.sdc" for m in MODES]
    missing = [name for name in files if not os.path.isfile(os.path.join(args.views, name))
               or os.path.getsize(os.path.join(args.views, name)) == 0]
    fail_if(missing, f"missing or empty in {args.views}: {' '.join(missing)}")

    # GDS and netlist; the other views have checks of their own
    structures, placed = gds_structures(os.path.join(args.views, "xtc.gds"))
    tops = [name for name in structures if name not in placed]
    fail_if(tops != [DESIGN], f"xtc.gds has the top cells {' '.join(tops[:5])}, not {DESIGN}")
    _, _, _, pins = args.def_data
    ports = args.netlist_data[0]
    signal = {name: pin["direction"].lower() for name, pin in pins.items() if not is_power(pin)}
    differing = sorted(set(ports.items()) ^ set(signal.items()))
    fail_if(differing, "the netlist's ports differ from the DEF's signal pins: " + ", ".join(" ".join(item) for item in differing[:4]))
    return f"{len(files)} views present; xtc.gds has {len(structures)} cells under {DESIGN}; xtc.v has the DEF's {len(ports)} signal pins as ports"


def check_lef(args):
    dbu, die, _, pins = args.def_data
    macro = read_lef(os.path.join(args.views, "xtc.lef"))
    x0, y0, x1, y1 = die
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    problems = []

    # Outline
    size = macro["size"]
    if abs(size[0] - width) > 0.5 / dbu or abs(size[1] - height) > 0.5 / dbu:
        problems.append(f"SIZE {size[0]:.3f} BY {size[1]:.3f} is not the die's {width:.3f} BY {height:.3f}")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin'][0]} {macro['origin'][1]} is not the die's south-west corner")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']} is not BLOCK")

    # Pins against the DEF, relative to the die's south-west corner
    def relative(rect):
        return tuple(round(v * dbu) for v in rect)

    def shifted(rect):
        return (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)

    outline = (0, 0, x1 - x0, y1 - y0)
    power_overhang = 0
    for name, pin in sorted(pins.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(f"pin {name} of the DEF is missing")
            continue
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"pin {name} is {lef_pin['direction']} in the LEF, {pin['direction']} in the DEF")
        expected = sorted((layer, shifted(rect)) for layer, rect in pin["shapes"]
                          if not is_power(pin) or layer == args.power_layer)
        found = sorted((layer, relative(rect)) for layer, rect in lef_pin["shapes"])
        if found != expected:
            difference = sorted(set(found) ^ set(expected))[:2]
            problems.append(f"pin {name} differs from the DEF: " + ", ".join(
                f"{layer} {' '.join(f'{v / dbu:.3f}' for v in rect)}" for layer, rect in difference))
        if is_power(pin):
            fail_if(not expected, f"the DEF has no {args.power_layer} shape of {name}")
            for _, rect in expected:
                power_overhang = max(power_overhang, outline[1] - rect[1], rect[3] - outline[3],
                                     outline[0] - rect[0], rect[2] - outline[2])
        else:
            for layer, rect in expected:
                inside = rect[0] >= 0 and rect[1] >= 0 and rect[2] <= outline[2] and rect[3] <= outline[3]
                if not inside or edge_of(rect, outline) is None:
                    problems.append(f"pin {name} on {layer} is not on one edge of the outline")
    for name in sorted(set(macro["pins"]) - set(pins)):
        problems.append(f"pin {name} is not in the DEF")

    # Obstructions
    for layer in args.blocked_layers:
        rects = [relative(rect) for rect in macro["obs"].get(layer, [])]
        if outline not in rects:
            problems.append(f"no obstruction over the whole outline on {layer}")
        for rect in rects:
            if rect[0] < 0 or rect[1] < 0 or rect[2] > outline[2] or rect[3] > outline[3]:
                problems.append(f"an obstruction on {layer} reaches beyond the outline")
    for layer in sorted(set(macro["obs"]) - set(args.blocked_layers)):
        problems.append(f"obstruction on {layer}, which is not a routing layer of the block")

    fail_if(problems, f"{len(problems)} differences from the DEF: " + "; ".join(problems[:4]))
    signal = sum(1 for pin in pins.values() if not is_power(pin))
    text = (f"SIZE {size[0]:.3f} BY {size[1]:.3f} with ORIGIN 0 0 for the die from ({x0 / dbu:.3f}, {y0 / dbu:.3f}); "
            f"{signal} signal pins and {len(pins) - signal} supply pins on {args.power_layer} as in the DEF, "
            f"obstructions on {' '.join(args.blocked_layers)}")
    notes = []
    if power_overhang > 0:
        notes.append(f"the {args.power_layer} supply straps reach {power_overhang / dbu:.3f} um beyond the outline, as in the DEF")
    return text, notes


def check_liberty(args, mode):
    ports, _, _, _ = args.netlist_data
    numbers = args.numbers[mode]
    clocks = set(numbers["clocks"])
    # The shift model is written without the case analysis on its scan ports.
    held = set(args.unread) | (set(numbers["case"]) if mode == "func" else set())
    lines = []
    problems = []
    related_by_corner = {}
    references = {}
    for corner in CORNERS:
        cell = model(args, mode, corner)
        timed = session(args, mode, corner)["clock"] if mode == "shift" else {}
        pins = cell["pins"]
        names = set(pins)
        for name in sorted(set(ports) - names):
            problems.append(f"{corner}: port {name} has no pin")
        for name in sorted(names - set(ports)):
            problems.append(f"{corner}: pin {name} is not a port of the netlist")
        related = {}
        for name in sorted(names & set(ports)):
            pin = pins[name]
            if pin["direction"] != ports[name]:
                problems.append(f"{corner}: {name} is {pin['direction']}, the netlist's port {ports[name]}")
            if name in clocks:
                if not pin["clock"]:
                    problems.append(f"{corner}: clock pin {name} is not marked as a clock")
                continue
            kinds = {}
            for arc in pin["arcs"]:
                kinds.setdefault(arc["type"], set()).add(arc["related"])
            setups = kinds.get("setup_rising", set())
            holds = kinds.get("hold_rising", set())
            if name in held:
                if setups or holds:
                    problems.append(f"{corner}: {name} is held or unread in the {mode} mode but has checks")
                continue
            found = setups if ports[name] == "input" else kinds.get("rising_edge", set())
            what = "setup against" if ports[name] == "input" else "delay from"
            # In the shift mode a port may relate to either clock or both, as
            # long as it relates to the clock that the constraints time it on.
            reference = timed.get(name)
            if reference:
                if not found or not found <= clocks or reference not in found:
                    problems.append(f"{corner}: {name} has no {what} {reference} ({' '.join(sorted(map(str, found))) or 'none'})")
            elif len(found) != 1 or not found <= clocks:
                problems.append(f"{corner}: {name} has no {what} one clock ({' '.join(sorted(map(str, found))) or 'none'})")
            if ports[name] == "input" and name not in numbers["no_hold"]:
                if setups - holds:
                    problems.append(f"{corner}: {name} has no hold against {' '.join(sorted(map(str, setups - holds)))}")
                if holds - setups:
                    problems.append(f"{corner}: {name} has a hold but no setup against {' '.join(sorted(map(str, holds - setups)))}")
            related[name] = found
            references[name] = reference or next(iter(found), None)
        related_by_corner[corner] = related
    if related_by_corner.get("ss") != related_by_corner.get("ff"):
        problems.append("the corners relate some ports to different clocks")
    fail_if(problems, f"{len(problems)} problems: " + "; ".join(problems[:4]))
    args.related[mode] = references

    counts = {clock: sum(1 for found in related_by_corner["ss"].values() if clock in found) for clock in sorted(clocks)}
    both = sorted(name for name, found in related_by_corner["ss"].items() if len(found) > 1)
    if mode == "func":
        lines.append("ports without checks: " + ", ".join(sorted(held)) + " (case analysis of the functional mode, or unread)")
    else:
        scan = [name for name in ports if is_scan_port(name)]
        lines.append(f"checked: the pins and directions of all {len(ports)} ports, the clock pins, and that every other "
                     f"port but the unread ones has setup and hold or delay arcs against the clock that the shift "
                     f"constraints time it on, the {len(scan)} scan ports ({', '.join(SCAN_PORTS)}) among them")
        lines.append("not checked here: the values of the arcs, of which handoff-shift-budgets reads the scan ports'")
        lines.append("related to both clocks: " + (", ".join(both) or "none")
                     + "; the chip holds scan_en and test_mode at 1 by its own case analysis in its shift run")
        lines.append("ports without checks: " + ", ".join(sorted(held)) + " (unread)")
    lines.append("inputs without hold: " + ", ".join(sorted(numbers["no_hold"])) + " (false hold paths of the constraints)")
    return (f"both corners have the netlist's {len(ports)} ports with their directions; "
            + ", ".join(f"{count} timed against {clock}" for clock, count in counts.items())), lines


def check_period(args):
    problems, lines = [], []
    headroom = None
    for mode in MODES:
        numbers = args.numbers[mode]
        for clock, period in sorted(numbers["clocks"].items()):
            specified = first_entry(args.limits["timing"]["clock"], clock, mode)
            if specified is None or abs(specified["period_ns"] * 1000 - period) > 0.05:
                problems.append(f"the {mode} constraints give {clock} a period of {period:.1f} ps, the specification "
                                + (f"{specified['period_ns'] * 1000:.1f} ps" if specified else "none"))
        for corner in CORNERS:
            name = model_name(mode, corner)
            try:
                cell = model(args, mode, corner)
                internal = session(args, mode, corner)["internal"]
            except CheckError as error:
                problems.append(str(error))
                continue
            for clock in sorted(numbers["clocks"]):
                period = numbers["clocks"][clock]
                if clock not in internal:
                    problems.append(f"the record of {name} has no worst slack between registers of {clock}")
                    continue
                slack = internal[clock]
                tables = [table for arc in cell["pins"][clock]["arcs"] if arc["type"] == "minimum_period"
                          for table in arc["tables"].values()]
                if not tables:
                    if slack is None:
                        lines.append(f"{mode} {corner} {clock}: no minimum period and no register-to-register paths")
                        continue
                    problems.append(f"{name}.lib gives {clock} no minimum period, though it has register-to-register paths")
                    lines.append(f"{mode} {corner} {clock}: no minimum period; worst register-to-register slack of the session {slack:.1f} ps")
                    continue
                least = max(lookup(table) for table in tables) * cell["time"]
                line = f"{mode} {corner} {clock}: minimum period {least:.1f} ps, period {period:.1f} ps"
                if slack is not None:
                    line += f"; worst register-to-register slack of the session {slack:.1f} ps"
                lines.append(line)
                if least > period:
                    problems.append(f"{name}.lib gives {clock} a minimum period of {least:.1f} ps, above the {mode} period of {period:.1f} ps")
                if slack is not None and abs(least - (period - slack)) > PERIOD_AGREEMENT:
                    problems.append(f"{name}.lib gives {clock} a minimum period of {least:.1f} ps, where its session's "
                                    f"slack of {slack:.1f} ps makes {period - slack:.1f} ps")
                if headroom is None or period - least < headroom[0]:
                    headroom = (period - least, f"{clock} in the {mode} mode at {corner.upper()}")
    if problems:
        report("period", False, "; ".join(problems[:4]), lines)
        return None
    fail_if(headroom is None, "no minimum period in any model")
    return (f"every clock's minimum period in both modes' models is within the mode's period; "
            f"least headroom {headroom[0]:.1f} ps, for {headroom[1]}"), lines


def check_spef(args):
    ports, nets, terminals, _ = args.netlist_data
    # A port without a connection inside has no wire, and the extraction
    # leaves its net out.
    wanted = {net for net in nets if terminals.get(net, 0) >= 2}
    unconnected = sorted(port for port in ports if terminals.get(port, 0) < 2)
    found = {}
    lines = []
    for corner in CORNERS:
        header, spef_nets = read_spef(os.path.join(args.views, f"xtc_{corner}.spef"))
        fail_if(header.get("*PROGRAM") != SPEF_PROGRAM,
                f"{corner}: *PROGRAM is {header.get('*PROGRAM')}, not the sign-off extraction's {SPEF_PROGRAM}")
        extra = sorted(spef_nets - nets)
        missing = sorted(wanted - spef_nets)
        fail_if(extra, f"{corner}: {len(extra)} nets are not in the netlist, such as {' '.join(extra[:3])}")
        fail_if(missing, f"{corner}: {len(missing)} connected nets of the netlist are missing, such as {' '.join(missing[:3])}")
        found[corner] = spef_nets
        lines.append(f"{corner}: {len(spef_nets)} nets from {header.get('*PROGRAM')} {header.get('*VERSION')}, "
                     f"units {header.get('*T_UNIT')} {header.get('*C_UNIT')} {header.get('*R_UNIT')}")
    fail_if(found["ss"] != found["ff"], "the corners hold different nets")
    if unconnected:
        lines.append("ports without a connection inside, and so without a net: " + ", ".join(unconnected))
    skipped = len(nets) - len(found["ss"])
    return (f"both corners hold every connected net of the netlist and no other "
            f"({len(found['ss'])} nets; {skipped} nets with one terminal or none are left out)"), lines


def check_budgets(args, mode):
    limits, numbers = args.limits, args.numbers[mode]
    problems, lines = [], []

    # The specification's figures against the constraints
    clock_entries = limits["timing"]["clock"]
    periods, uncertainty = {}, {}
    for clock, variable in PERIODS.items():
        entry = first_entry(clock_entries, clock, mode)
        fail_if(entry is None, f"the specification has no {mode} clock {clock}")
        periods[clock] = numbers[variable]
        if abs(entry["period_ns"] * 1000 - numbers[variable]) > 0.05:
            problems.append(f"{clock} period {numbers[variable]} ps differs from the specification's {entry['period_ns']} ns")
        uncertainty[clock] = (entry["uncertainty_ns"][0] * 1000, entry["uncertainty_ns"][1] * 1000)
        if uncertainty[clock] != (numbers["uncertainty_hold"], numbers["uncertainty_setup"]):
            problems.append(f"{clock} uncertainty differs between the specification and the constraints")
    port_entries = limits["timing"]["port"]

    def upper_budget(entry, key, clock):
        if f"{key}_ns" in entry:
            return round(entry[f"{key}_ns"][1] * 1000, 3)
        if f"{key}_pct" in entry:
            return round(entry[f"{key}_pct"][1] / 100 * periods[clock], 3)
        return None

    for pattern, (variable, clock) in SDC_BUDGETS.items():
        entry = first_entry(port_entries, pattern.replace("*", "x"), mode)
        fail_if(entry is None, f"the specification has no {mode} entry for {pattern}")
        budgets = {upper_budget(entry, key, clock) for key in ("input", "output")} - {None}
        if {round(numbers[variable], 3)} != budgets:
            problems.append(f"{variable} {numbers[variable]} ps differs from the specification's "
                            f"{' or '.join(f'{b:.1f}' for b in sorted(budgets))} ps")
    scan = first_entry(port_entries, "scan_in[0]", mode)
    if scan["input_pct"][1] / 100 != numbers["scan_share"] or scan["input_pct"][1] / 100 != numbers["apb_scan_share"]:
        problems.append("scan budget share differs from the specification's")
    fail_if(problems, "; ".join(problems))

    # Mean arrivals against the model's clock tree
    means, model_slacks = {}, {}
    for corner in CORNERS:
        record = session(args, mode, corner)
        means[corner], model_slacks[corner] = record["mean"], record["port"]
        cell = model(args, mode, corner)
        for clock in periods:
            tree = {arc["type"]: arc["tables"] for arc in cell["pins"][clock]["arcs"] if arc["type"].endswith("clock_tree_path")}
            fail_if(set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}, f"{corner}: {clock} has no clock tree paths")
            low = lookup(tree["min_clock_tree_path"]["cell_rise"], clock=0.0) * cell["time"]
            high = lookup(tree["max_clock_tree_path"]["cell_rise"], clock=0.0) * cell["time"]
            mean = means[corner].get(clock)
            fail_if(mean is None, f"{corner}: no mean arrival of {clock}")
            fail_if(not low <= mean <= high, f"{corner}: mean arrival {mean:.1f} ps of {clock} lies outside the model's "
                                             f"clock tree, {low:.1f} to {high:.1f} ps")
            lines.append(f"{corner} {clock}: mean arrival {mean:.1f} ps, model's clock tree {low:.1f} to {high:.1f} ps")

    # Margins of each port
    # Each is found twice: at the port transitions of sign-off's drivers
    # against the budget, and at ideal edges against the port slack of the
    # session that wrote the model, which must agree.
    late, early = numbers["derate_late"], numbers["derate_early"]

    def margin(cell, port, clock, side, key, budget, transition):
        mean = means[cell["corner"]][clock]
        period, (hold_u, setup_u) = periods[clock], uncertainty[clock]
        pin = cell["pins"][port]
        arcs = [arc for arc in pin["arcs"] if arc["related"] in periods]
        if key == "input":
            wanted = "setup_rising" if side == "setup" else "hold_rising"
            values = [lookup(table, clock=0.0, data=transition) * cell["time"]
                      for arc in arcs if arc["type"] == wanted for table in arc["tables"].values()]
            fail_if(not values, f"{cell['corner']}: {port} has no {wanted} table")
            if side == "setup":
                return max(values), period - setup_u - budget - late * mean - max(values)
            return max(values), early * mean + budget - max(values) - hold_u
        load = port_load(numbers, port) / cell["load"] + pin["capacitance"]
        values = [lookup(table, clock=0.0, load=load) * cell["time"] for arc in arcs if arc["type"] == "rising_edge"
                  for kind, table in arc["tables"].items() if kind in ("cell_rise", "cell_fall")]
        fail_if(not values, f"{cell['corner']}: {port} has no delay table")
        if side == "setup":
            return late * max(values), period - setup_u - budget + early * mean - late * max(values)
        return early * min(values), early * min(values) + budget - late * mean - hold_u

    groups, gaps = {}, {}
    for corner, side in (("ss", "setup"), ("ff", "hold")):
        cell = model(args, mode, corner)
        for port, clock in sorted(args.related[mode].items()):
            if mode == "shift" and not is_scan_port(port):
                continue
            entry = first_entry(port_entries, port, mode)
            key = "input" if args.netlist_data[0][port] == "input" else "output"
            if entry is None or not ({f"{key}_ns", f"{key}_pct"} & set(entry)):
                continue
            if f"{key}_ns" in entry:
                low_budget, high_budget = (v * 1000 for v in entry[f"{key}_ns"])
            else:
                low_budget, high_budget = (v / 100 * periods[clock] for v in entry[f"{key}_pct"])
            budget = high_budget if side == "setup" else low_budget
            value, found = margin(cell, port, clock, side, key, budget, DATA_TRANSITION[corner])
            _, ideal = margin(cell, port, clock, side, key, budget, 0.0)
            slack = float(model_slacks[corner][port][0 if side == "setup" else 1])
            if entry["name"] == "*":
                interface = re.sub(r"\[\d+\]$", "", port)
            else:
                interface = ", ".join(entry["name"]) if isinstance(entry["name"], list) else entry["name"]
            group = (side, interface, key, clock)
            if group not in groups or found < groups[group]["margin"]:
                groups[group] = {"margin": found, "port": port, "value": value, "budget": budget}
            if group not in gaps or abs(ideal - slack) > abs(gaps[group][0]):
                gaps[group] = (ideal - slack, port)

    fail_if(not groups, "no port has a budget")
    table = [f"{'corner':6} {'check':5} {'interface':17} {'ports':7} {'clock':7} {'worst port':18} {'model':>7} "
             f"{'budget':>7} {'margin':>7} {'gap':>5}"]
    for group, found in sorted(groups.items()):
        side, interface, key, clock = group
        corner = "ss" if side == "setup" else "ff"
        table.append(f"{corner:6} {side:5} {interface:17} {key + 's':7} {clock:7} {found['port']:18} {found['value']:7.1f} "
                     f"{found['budget']:7.1f} {found['margin']:7.1f} {gaps[group][0]:5.1f}")
        if found["margin"] < 0:
            problems.append(f"{interface} {key}s on {clock} miss their {side} budget by {-found['margin']:.1f} ps at {found['port']}")
        if gaps[group][0] > AGREEMENT:
            problems.append(f"{interface} {key}s on {clock}: the model's {side} margin at {gaps[group][1]} exceeds "
                            f"the port slack of its session by {gaps[group][0]:.1f} ps")
    if mode == "shift":
        lines.append(f"checked: {', '.join(SCAN_PORTS)} against the specification's shift budgets at "
                     f"{periods['clk'] / 1000:g} ns, setup at SS and hold at FF; not checked: the other ports' shift budgets")
    lines.append("model: the worst port's setup, hold or derated delay in ps; margin: against the budget; "
                 "gap: the interface's largest difference between the margin at ideal edges and the port slack of the model's session")
    if problems:
        report("shift-budgets" if mode == "shift" else "budgets", False, "; ".join(problems[:4]), lines + table)
        return None
    setup_margin = min(v["margin"] for k, v in groups.items() if k[0] == "setup")
    hold_margin = min(v["margin"] for k, v in groups.items() if k[0] == "hold")
    gap = max(value for value, _ in gaps.values())
    what = "interfaces" if mode == "func" else "groups of scan ports"
    return (f"{len([g for g in groups if g[0] == 'setup'])} {what} within their budgets, least setup margin "
            f"{setup_margin:.1f} ps at SS and hold margin {hold_margin:.1f} ps at FF; the model exceeds the port slacks "
            f"of its own session by {gap:.1f} ps at most"), lines + table


def check_pins(args):
    dbu, die, _, pins = args.def_data
    path = os.path.join(args.views, "xtc_pins.csv")
    with open(path) as stream:
        first = stream.readline()
        fail_if(not re.match(r"# Generated by \S+", first), f"{path}: the first line names no generator")
        rows = list(csv.DictReader(stream))
    fail_if(not rows or list(rows[0]) != ["pin", "direction", "edge", "layer", "x_um", "y_um", "order"],
            f"{path}: unexpected columns")
    x0, y0 = die[0], die[1]
    outline = (0, 0, die[2] - x0, die[3] - y0)
    expected = []
    for name, pin in pins.items():
        shapes = [(layer, rect) for layer, rect in pin["shapes"] if not is_power(pin) or layer == args.power_layer]
        for layer, rect in shapes:
            rect = (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)
            edge = "area" if is_power(pin) else edge_of(rect, outline)
            fail_if(edge is None, f"DEF pin {name} is not on one edge")
            expected.append({"pin": name, "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                             "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2})
        fail_if(not is_power(pin) and len(shapes) != 1, f"DEF pin {name} has {len(shapes)} shapes")
    for edge in ("west", "east", "south", "north", "area"):
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((item for item in expected if item["edge"] == edge), key=lambda item: (item[along], item["pin"]))
        for order, item in enumerate(members, 1):
            item["order"] = order if edge != "area" else sum(1 for m in members[:order] if m["pin"] == item["pin"])
    wanted = {(i["pin"], i["direction"], i["edge"], i["layer"], f"{i['x'] / dbu:.3f}", f"{i['y'] / dbu:.3f}", str(i["order"]))
              for i in expected}
    found = {(r["pin"], r["direction"], r["edge"], r["layer"], r["x_um"], r["y_um"], r["order"]) for r in rows}
    missing, extra = sorted(wanted - found), sorted(found - wanted)
    fail_if(missing or extra or len(rows) != len(expected),
            f"{len(missing)} DEF pins missing or different, {len(extra)} rows not in the DEF: "
            + "; ".join(",".join(item) for item in (missing + extra)[:3]))
    edges = {}
    for item in expected:
        edges[item["edge"]] = edges.get(item["edge"], 0) + 1
    return f"{len(rows)} rows agree with the DEF (" + ", ".join(f"{edges[e]} {e}" for e in sorted(edges)) + ")"


def check_sdc(args):
    _, _, _, instances = args.netlist_data
    lines = []
    for mode in MODES:
        path = os.path.join(args.views, f"xtc_{mode}.sdc")
        text = open(path).read()
        header = re.match(r"# .*\n# Generated by scripts/\S+ from (\S+)", text)
        fail_if(not header, f"{path}: the header names no generator")
        for pattern, what in ((r"^\s*source\b", "sources another file"), (r"at_mean_arrival|mean_clock_arrival", "calls sign-off's helpers"),
                              (r"info script|::env|/opt/", "refers to a path outside the views")):
            found = re.search(pattern, text, re.M)
            fail_if(found, f"xtc_{mode}.sdc {what} ({text[found.start():text.index(chr(10), found.start())].strip()})" if found else "")
        references = re.findall(r"-reference_pin \{([^}]+)\}", text)
        fail_if(not references, f"xtc_{mode}.sdc names no reference pin")
        for reference in references:
            instance, _, pin = reference.rpartition("/")
            fail_if(instance not in instances or pin not in instances[instance][1],
                    f"xtc_{mode}.sdc: reference pin {reference} is not in the netlist")

        # Periods and bounds of the sign-off configuration's constraints
        named, constraints = args.mode_files[mode]
        fail_if(header.group(1) != named, f"xtc_{mode}.sdc is written from {header.group(1)}, not from the sign-off mode's {named}")
        ours, theirs = sdc_settings(text), sdc_settings(read_constraints(constraints)[3])
        differing = [f"{name} {ours.get(name, 'unset')} where {named} sets {theirs.get(name, 'unset')}"
                     for name in SETTINGS if ours.get(name) != theirs.get(name)]
        fail_if(differing, f"xtc_{mode}.sdc sets " + "; ".join(differing))

        # Read back
        signoff = read_record(os.path.join(args.records, f"{mode}_signoff.txt"))
        read = read_record(os.path.join(args.records, f"{mode}_read.txt"))
        fail_if(signoff["reference"] != read["reference"], f"{mode}: the views' SDC takes other reference pins")
        fail_if(set(signoff["port"]) != set(read["port"]), f"{mode}: the views' SDC times other ports")
        differences = []
        for port, slacks in signoff["port"].items():
            for side, ours, theirs in zip(("setup", "hold"), read["port"][port], slacks):
                if ours != theirs and not (is_number(ours) and is_number(theirs) and abs(float(ours) - float(theirs)) <= 0.01):
                    differences.append(f"{port} {side} {ours} against {theirs}")
        fail_if(differences, f"{mode}: {len(differences)} port slacks differ from the constraints': " + "; ".join(differences[:3]))
        worst = min((float(slacks[0]), port) for port, slacks in read["port"].items()
                    if is_number(slacks[0]) and port not in read["reference"])
        lines.append(f"{mode}: {len(read['port'])} ports with the same setup and hold slacks as the constraints "
                     f"(least setup {worst[0]:.1f} ps at {worst[1]}); reference pins " + ", ".join(read["reference"].values()))
    return "both modes stand alone and read back with the constraints' port slacks", lines


def is_number(text):
    try:
        return float(text) == float(text) and abs(float(text)) != float("inf")
    except ValueError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--records", help="folder of the timing sessions' records")
    parser.add_argument("--limits", default="signoff/xtc.limits.toml")
    parser.add_argument("--signoff", default="signoff/xtc.toml", help="sign-off configuration, for its modes' constraints and allowed unread inputs")
    parser.add_argument("--constraints", default="constraints", help="folder of the constraint files that the sign-off modes name")
    parser.add_argument("--power-layer", default="M7")
    parser.add_argument("--blocked-layers", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks, of " + " ".join(CHECKS))
    args = parser.parse_args()
    args.blocked_layers = args.blocked_layers.split()
    wanted = set(args.only.split(","))
    unknown = wanted - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {' '.join(sorted(unknown))}")

    def run(name, function, *inputs):
        try:
            outcome = function(*inputs)
        except CheckError as error:
            report(name, False, str(error))
            return False
        except Exception as error:
            report(name, False, f"could not run ({type(error).__name__}: {error})")
            return False
        if outcome is None:
            return False
        text, details = outcome if isinstance(outcome, tuple) else (outcome, [])
        report(name, True, text, details)
        return True

    # Shared inputs
    timing = {"liberty", "budgets", "shift-liberty", "shift-budgets", "period"}
    args.models, args.related = {}, {}
    try:
        args.def_data = read_def(args.def_file)
        if {"views", "spef", "sdc"} & wanted or timing & wanted:
            args.netlist_data = read_netlist(os.path.join(args.views, "xtc.v"))
        if "sdc" in wanted or timing & wanted:
            configuration = tomllib.load(open(args.signoff, "rb"))
            args.mode_files = mode_files(configuration, args.constraints)
        if timing & wanted:
            args.numbers = {mode: constraint_numbers(args.mode_files[mode][1]) for mode in MODES}
            args.limits = read_limits(args.limits)
            args.unread = sum((entry["names"] for entry in configuration.get("allow", []) if entry["what"] == "unread_input"), [])
    except Exception as error:
        report("inputs", False, f"could not be read ({type(error).__name__}: {error})")
        print("handoff checks: 0 passed, 1 failed")
        sys.exit(1)

    if "views" in wanted:
        run("views", check_views, args)
    if "lef" in wanted:
        run("lef", check_lef, args)
    liberty_ok = "liberty" in wanted and run("liberty", check_liberty, args, "func")
    if "spef" in wanted:
        run("spef", check_spef, args)
    if "budgets" in wanted:
        if liberty_ok:
            run("budgets", check_budgets, args, "func")
        else:
            report("budgets", False, "not run, since the Liberty check failed or was left out")
    shift_ok = "shift-liberty" in wanted and run("shift-liberty", check_liberty, args, "shift")
    if "shift-budgets" in wanted:
        if shift_ok:
            run("shift-budgets", check_budgets, args, "shift")
        else:
            report("shift-budgets", False, "not run, since the shift Liberty check failed or was left out")
    if "period" in wanted:
        run("period", check_period, args)
    if "pins" in wanted:
        run("pins", check_pins, args)
    if "sdc" in wanted:
        run("sdc", check_sdc, args)
    passed = sum(results)
    print(f"handoff checks: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
