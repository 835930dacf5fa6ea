#!/usr/bin/env python3
# Signal nets whose wiring differs between two DEFs, and the metal and via
# layers of the wire and via pieces that differ
#
#   changed_masks.py BASE.def CHANGED.def [--touched REPORT] [--masks LIST]
#
# With --touched, it fails unless every rerouted or added net is one that the
# metal stage's report lists under "Nets routed again". With --masks, it
# fails unless every changed layer is in LIST (comma-separated, as M1,V1).
import argparse
import re
import sys
from collections import Counter


def nets(path):
    wiring = {}
    name = None
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            if name:
                wiring[name] = "".join(lines)
            name = match.group(1)
            lines = []
        lines.append(line)
    if name:
        wiring[name] = "".join(lines)
    if not wiring:
        raise SystemExit(f"FAIL changed-masks: no NETS section in {path}")
    return {net: text[text.find("+ ROUTED"):] if "+ ROUTED" in text else "" for net, text in wiring.items()}


# Wire and via pieces of a net's routing, each starting with its layer
def segments(text):
    pieces = re.split(r"\+ ROUTED|\bNEW\b", text)
    return [" ".join(piece.split()).rstrip(" ;") for piece in pieces if piece.strip()]


# A via piece changes its cut layer and the pads on the metals above and below.
def layers(text):
    found = set(re.findall(r"(?:^|\s)(M\d)\s+\(", text))
    for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", text):
        found.update({f"V{lower}", f"M{lower}", f"M{upper}"})
    return found


# Nets that the metal stage touched, from its report
def touched_nets(path):
    names = None
    for line in open(path):
        line = line.strip()
        if line == "Nets routed again":
            names = set()
        elif names is not None and line:
            names.add(line)
    if names is None:
        raise SystemExit(f"FAIL changed-masks: no section \"Nets routed again\" in {path}")
    if not names:
        raise SystemExit(f"FAIL changed-masks: the section \"Nets routed again\" of {path} is empty")
    return names


def main():
    parser = argparse.ArgumentParser(description="nets and masks that differ between two DEFs")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--touched", help="metal stage report whose touched nets may change")
    parser.add_argument("--masks", help="layers that may change, comma-separated")
    arguments = parser.parse_args()
    base, changed = nets(arguments.base), nets(arguments.changed)
    rerouted = sorted(net for net in base if net in changed and base[net] != changed[net])
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    masks = Counter()
    for net in rerouted:
        before = Counter(segments(base[net]))
        after = Counter(segments(changed[net]))
        difference = " ".join((before - after).elements()) + " " + " ".join((after - before).elements())
        for layer in layers(difference):
            masks[layer] += 1
    for net in added:
        for layer in layers(changed[net]):
            masks[layer] += 1
    order = sorted(masks, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"nets rerouted {len(rerouted)}, added {len(added)}, removed {len(removed)}, unchanged {len(base) - len(rerouted) - len(removed)}")
    print("masks changed: " + ", ".join(f"{layer} ({masks[layer]} nets)" for layer in order))
    print("rerouted: " + " ".join(rerouted))
    print("added: " + " ".join(added))
    if removed:
        print("removed: " + " ".join(removed))
    status = 0
    if arguments.touched:
        # The report names nets as the database does, with its escapes.
        touched = {name.replace("\\", "") for name in touched_nets(arguments.touched)}
        stray = [net for net in rerouted + added if net.replace("\\", "") not in touched]
        if stray:
            shown = " ".join(stray[:5]) + (f" and {len(stray) - 5} more" if len(stray) > 5 else "")
            print(f"FAIL routed-nets: {len(stray)} nets changed that the metal stage did not touch: {shown}")
            status = 1
        else:
            print(f"PASS routed-nets: every one of {len(rerouted) + len(added)} changed nets is among the stage's {len(touched)} touched nets")
    if arguments.masks:
        allowed = set(arguments.masks.split(","))
        outside = [layer for layer in order if layer not in allowed]
        if outside:
            print("FAIL masks: changed outside " + ",".join(sorted(allowed, key=lambda layer: (int(layer[1:]), layer[0] == "V")))
                  + ": " + ", ".join(f"{layer} ({masks[layer]} nets)" for layer in outside))
            status = 1
        else:
            print(f"PASS masks: every changed layer is among {arguments.masks}")
    return status


if __name__ == "__main__":
    sys.exit(main())
