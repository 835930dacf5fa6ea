#!/usr/bin/env python3
# SLVT cells of the final layout by the stage that made them SLVT, and the
# SLVT share of every stage

import argparse
import collections
import os

from def_netlist import fail, flavour, read_components, read_lefs

STAGES = ["floorplan", "pdn", "pin_access", "scan_swap", "spares", "global_place", "scan_stitch", "detail_place",
          "repair", "cts", "global_route", "detail_route", "eco", "final"]

parser = argparse.ArgumentParser()
parser.add_argument("build", nargs="?", default="build/xtc_revb_fast")
arguments = parser.parse_args()

masters = read_lefs()
missing = [stage for stage in STAGES if not os.path.isfile(f"{arguments.build}/{stage}.def")]
if "final" in missing:
    fail(f"no final DEF in {arguments.build}")


def slvt_cells(components):
    for name, master in components.items():
        if master not in masters:
            fail(f"instance {name} of master {master} in no cell LEF")
    counted = {name for name, master in components.items() if masters[master].counted()}
    return counted, {name for name in counted if flavour(components[name]) == "SL"}


# An SLVT cell is put down to the first stage at which it is SLVT, and to
# synthesis when it already is at the floorplan.
final_slvt = slvt_cells(read_components(f"{arguments.build}/final.def"))[1]
made = collections.Counter()
left = set(final_slvt)
shares = []
for stage in STAGES:
    if stage in missing:
        shares.append(f"{stage:<14} missing")
        continue
    counted, slvt = slvt_cells(read_components(f"{arguments.build}/{stage}.def"))
    shares.append(f"{stage:<14} {len(counted):>8} {len(slvt):>8} {100.0 * len(slvt) / len(counted):>6.1f}%")
    found = left & slvt
    made["synthesis" if stage == "floorplan" else stage] += len(found)
    left -= found

print(f"SLVT cells of {arguments.build}/final.def by the stage that made them")
print()
print(f"{'stage':<14} {'cells':>8}")
for stage in ["synthesis"] + STAGES[1:]:
    if made[stage] or stage in missing:
        print(f"{stage:<14} {made[stage]:>8}" + ("  (stage DEF missing)" if stage in missing else ""))
print(f"{'total':<14} {sum(made.values()):>8}")

print()
print("Counted cells and SLVT share of every stage")
print()
print(f"{'stage':<14} {'cells':>8} {'SLVT':>8} {'share':>7}")
print("\n".join(shares))

if missing:
    fail(f"stage DEFs missing from {arguments.build}: {' '.join(missing)}")
