#!/usr/bin/env python3
# Workload power of a layout by group of cells, from the sign-off's
# per-instance power

import argparse
import collections
import csv
import json
import os
import re

from def_netlist import Design, fail, read_lefs

CLOCK_PORTS = ("clk", "apb_clk")
GROUPS = ("SRAM", "clock tree", "registers", "hold buffers", "combinational")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

parser = argparse.ArgumentParser()
parser.add_argument("power", nargs="?", default="build/signoff/xtc_revb_fast/power")
parser.add_argument("def_file", nargs="?", default="build/xtc_revb_fast/final.def")
parser.add_argument("--report", help="sign-off report.json (default: beside the power folder)")
arguments = parser.parse_args()

report_path = arguments.report or os.path.join(os.path.dirname(os.path.normpath(arguments.power)), "report.json")
table_path = os.path.join(arguments.power, "instances.tsv")
for path in (report_path, table_path):
    if not os.path.isfile(path):
        fail(f"no {path}")
with open(report_path) as file:
    figures = json.load(file).get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    fail(f"{report_path}: no power_mw or macro_power_mw figure")

design = Design(arguments.def_file, read_lefs())

# Clock tree from the ports
# Buffers and clock gates on the way down are the tree. The walk stops at
# any other cell, so registers and SRAMs end it.
tree = set()
nets = []
for port in CLOCK_PORTS:
    nets += [net for net, pins in design.nets.items() if ("PIN", port) in pins]
if len(nets) != len(CLOCK_PORTS):
    fail(f"{arguments.def_file}: not exactly one net on each of the ports {' '.join(CLOCK_PORTS)}")
while nets:
    below = []
    for net in nets:
        for instance, pin in design.sinks(net):
            if instance == "PIN" or instance in tree:
                continue
            master = design.master(instance)
            if master.is_buffer() or (master.name.startswith("ICG") and pin == "CLK"):
                tree.add(instance)
                below.append(design.output_net(instance))
    nets = [net for net in below if net]
unmarked = [net for net in design.nets if design.use[net] == "CLOCK" and
            design.driver(net) and design.driver(net)[0] not in tree | {"PIN"}]
if unmarked:
    fail(f"clock nets driven from outside the tree walked from the ports: {' '.join(sorted(unmarked)[:5])}")


def group(instance, master):
    if master.is_block():
        return "SRAM"
    if instance in tree:
        return "clock tree"
    if master.is_register():
        return "registers"
    if re.fullmatch(r"hold\d+", instance):
        return "hold buffers"
    return "combinational"


# Power table
total = collections.defaultdict(float)
leakage = collections.defaultdict(float)
count = collections.Counter()
by_cell = collections.defaultdict(float)
cell_count = collections.Counter()
seen = set()
with open(table_path) as file:
    rows = csv.reader(file, delimiter="\t")
    if next(rows, None) != COLUMNS:
        fail(f"{table_path}: header is not {' '.join(COLUMNS)}")
    for number, row in enumerate(rows, 2):
        if len(row) != len(COLUMNS):
            fail(f"{table_path}:{number}: cannot parse line: {' '.join(row)}")
        instance, cell = row[0], row[1]
        try:
            watts = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{table_path}:{number}: cannot parse line: {' '.join(row)}")
        if design.components.get(instance) != cell:
            fail(f"{table_path}:{number}: instance {instance} of {cell} is not in {arguments.def_file} as such")
        kind = group(instance, design.master(instance))
        total[kind] += watts[3] * 1e3
        leakage[kind] += watts[2] * 1e3
        count[kind] += 1
        seen.add(instance)
        if kind == "clock tree":
            name = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            by_cell[name] += watts[3] * 1e3
            cell_count[name] += 1
absent = [name for name in design.components if name not in seen]
if absent:
    fail(f"{len(absent)} instances of {arguments.def_file} have no power, as {' '.join(absent[:5])}")

print(f"Workload power of {arguments.def_file} ({table_path})")
print()
print(f"{'group':<46} {'cells':>7} {'mW':>9} {'leakage mW':>11}")
for kind in GROUPS:
    print(f"{kind:<46} {count[kind]:>7} {total[kind]:>9.3f} {leakage[kind]:>11.3f}")
layout = sum(total[kind] for kind in GROUPS if kind != "SRAM")
layout_leakage = sum(leakage[kind] for kind in GROUPS if kind != "SRAM")
layout_count = sum(count[kind] for kind in GROUPS if kind != "SRAM")
print(f"{'power the layout controls (total less SRAMs)':<46} {layout_count:>7} {layout:>9.3f} {layout_leakage:>11.3f}")
print(f"{'total':<46} {sum(count.values()):>7} {sum(total.values()):>9.3f} {sum(leakage.values()):>11.3f}")

print()
print("Clock tree by cell")
print()
print(f"{'cell':<12} {'cells':>7} {'mW':>9}")
for name in sorted(by_cell, key=lambda name: (re.sub(r"\d.*", "", name), [int(size) for size in re.findall(r"\d+", name)], name)):
    print(f"{name:<12} {cell_count[name]:>7} {by_cell[name]:>9.3f}")

# Cross-check with the sign-off's figures
expected = figures["power_mw"] - figures["macro_power_mw"]
print()
print(f"sign-off power_mw - macro_power_mw {expected:.3f} mW, groups without SRAMs {layout:.3f} mW")
if abs(layout - expected) > 0.01:
    fail(f"power of the groups without SRAMs {layout:.3f} mW differs from the sign-off's {expected:.3f} mW by more than 0.01 mW")
print("PASS power groups agree with the sign-off's figures")
