#!/usr/bin/env python3
# Hold buffers of a layout by class, cell and threshold flavour

import argparse
import collections
import re

from def_netlist import Design, fail, flavour, read_lefs

SRAM_PIN_KINDS = {"addr_in": "address", "wd_in": "write data", "we_in": "write enable", "ce_in": "chip enable"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?", default="build/xtc_revb_fast/final.def")
arguments = parser.parse_args()

design = Design(arguments.def_file, read_lefs())
holds = sorted(name for name in design.components if re.fullmatch(r"hold\d+", name))
if not holds:
    fail(f"{arguments.def_file}: no hold buffers")


# Sink pins below a buffer, through every buffer beneath it
def sinks_below(instance):
    found = []
    net = design.output_net(instance)
    if net is None:
        fail(f"hold buffer {instance} drives no net")
    for sink in design.sinks(net):
        found += sinks_below(sink[0]) if design.is_buffer(sink[0]) else [sink]
    return found


# The driver above a buffer, through every buffer above it
def source_above(instance):
    while True:
        net = design.net_of.get((instance, design.master(instance).inputs()[0]))
        source = design.driver(net) if net else None
        if source is None:
            fail(f"buffer chain through {instance} has no single driver")
        if not design.is_buffer(source[0]):
            return source
        instance = source[0]


def is_flop_output(pin):
    return pin[0] != "PIN" and design.master(pin[0]).is_flop() and pin[1] in design.master(pin[0]).outputs()


# Classes are taken in this order, the first that fits: SRAM input pin, scan
# hop, register copy, port, other.
classes = collections.Counter()
cells = collections.Counter()
sram_pins = collections.Counter()
for hold in holds:
    sinks = sinks_below(hold)
    source = source_above(hold)
    sram_sinks = [sink for sink in sinks if sink[0] != "PIN" and design.master(sink[0]).is_block()]
    if sram_sinks:
        kind = "SRAM input pin"
        for instance, pin in sram_sinks:
            base = pin.split("[")[0]
            if base not in SRAM_PIN_KINDS:
                fail(f"SRAM pin {instance}/{pin} is of no known kind")
            sram_pins[(instance, pin)] = SRAM_PIN_KINDS[base]
    elif any(pin == "SI" for _, pin in sinks) and source[1] == "QN" and is_flop_output(source):
        kind = "scan hop"
    elif any(pin == "D" for _, pin in sinks) and is_flop_output(source):
        kind = "register copy"
    elif source[0] == "PIN" or any(instance == "PIN" for instance, _ in sinks):
        kind = "port"
    else:
        kind = "other"
    classes[kind] += 1
    master = design.components[hold]
    if not flavour(master):
        fail(f"hold buffer {hold} is of master {master}, of no threshold flavour")
    cells[(re.sub(r"_ASAP7_75t_\w+$", "", master), flavour(master))] += 1

print(f"Hold buffers (hold<N>) of {arguments.def_file}")
print()
print(f"{'class':<16} {'count':>6}")
for kind in ("SRAM input pin", "scan hop", "register copy", "port", "other"):
    print(f"{kind:<16} {classes[kind]:>6}")
print(f"{'total':<16} {len(holds):>6}")

print()
flavours = ("R", "L", "SL")
print(f"{'cell':<10}" + "".join(f"{name:>7}" for name in flavours) + f"{'total':>7}")
for cell in sorted({cell for cell, _ in cells}):
    row = [cells[(cell, name)] for name in flavours]
    print(f"{cell:<10}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>7}")
row = [sum(count for (_, name), count in cells.items() if name == which) for which in flavours]
print(f"{'total':<10}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>7}")

print()
print("SRAM input pins with a hold buffer in front")
kinds = collections.Counter(sram_pins.values())
for kind in SRAM_PIN_KINDS.values():
    print(f"{kind:<16} {kinds[kind]:>6}")
print(f"{'total':<16} {len(sram_pins):>6}")
