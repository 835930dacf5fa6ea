#!/usr/bin/env python3
# Signal nets whose wiring differs between two DEFs, and the metal and via
# layers of the wire and via pieces that differ
#
#   changed_masks.py BASE.def CHANGED.def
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


def main():
    if len(sys.argv) != 3:
        print("usage: changed_masks.py BASE.def CHANGED.def")
        return 2
    base, changed = nets(sys.argv[1]), nets(sys.argv[2])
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
