#!/usr/bin/env python3
"""A grade's design file against design.json and the grade's constraints.

A derivative that replaces files or macros names each pair with --swap; the
released entry is then expected in its place."""

import argparse
import json
import re
import sys


def core_period(sdc):
    """core_period that a mode file sets, in ps."""
    with open(sdc) as text:
        found = re.findall(r"^set core_period ([\d.]+)\s*$", text.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{sdc}: expected one 'set core_period', found {len(found)}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the released design file (design.json)")
    parser.add_argument("grade", help="the grade's design file")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--flow-sdc", required=True, help="the grade's flow constraints")
    parser.add_argument("--swap", action="append", default=[], metavar="RELEASED=OWN",
                        help="a file or macro of design.json that the grade replaces")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as text:
            design = json.load(text)
        with open(arguments.grade) as text:
            grade = json.load(text)
        period = core_period(arguments.sdc) / 1000.0
    except (OSError, ValueError) as error:
        print(f"FAIL check-design-file: {error}")
        return 2

    faults = []
    clocks = {clock["port"]: clock for clock in grade.get("clocks", [])}
    clock = clocks.get("clk")
    if clock is None:
        faults.append("the grade's design file has no clock clk")
    else:
        for key in ("period_ns", "target_ns"):
            if abs(clock.get(key, 0) - period) > 1e-9:
                faults.append(f"clk {key} is {clock.get(key)} ns, the grade's constraints give {period:g} ns")
    if grade.get("flow", {}).get("sdc") != [arguments.flow_sdc]:
        faults.append(f"flow.sdc is {grade.get('flow', {}).get('sdc')}, not ['{arguments.flow_sdc}']")

    # Everything else as design.json has it, with the swapped entries
    released = json.loads(json.dumps(design))
    for swap in arguments.swap:
        old, _, new = swap.partition("=")
        found = False
        for key in ("files", "macros"):
            entries = released.get(key, [])
            if old in entries:
                entries[entries.index(old)] = new
                found = True
        if not found or not new:
            faults.append(f"swap {swap} names no file or macro of {arguments.design}")
    copy = json.loads(json.dumps(grade))
    for entry in (released, copy):
        entry.get("flow", {}).pop("sdc", None)
        for item in entry.get("clocks", []):
            if item.get("port") == "clk":
                item.pop("period_ns", None)
                item.pop("target_ns", None)
    for key in sorted(set(released) | set(copy)):
        if released.get(key) != copy.get(key):
            faults.append(f"{key} differs from {arguments.design}")

    for fault in faults:
        print(f"FAIL design-file: {fault}")
    if faults:
        print(f"FAIL check-design-file: {arguments.grade} departs from {arguments.design} in {len(faults)} ways")
        return 1
    swapped = f", {len(arguments.swap)} files and macros swapped" if arguments.swap else ""
    print(f"PASS check-design-file: {arguments.grade} is {arguments.design} with clk at {period:g} ns "
          f"and flow constraints {arguments.flow_sdc}{swapped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
