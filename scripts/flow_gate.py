#!/usr/bin/env python3
# Routed flow held to no router violation and no negative slack, unless signoff/pending lists the miss
import re
import sys
from pathlib import Path


def read(path, pattern, label):
    text = Path(path).read_text() if Path(path).exists() else None
    if text is None:
        return None, f"FAIL {label}: {path} is missing"
    match = re.search(pattern, text)
    if not match:
        return None, f"FAIL {label}: no line of {path} matches"
    return float(match.group(1)), None


def main(build, pending_path):
    pending = set()
    if Path(pending_path).exists():
        for line in Path(pending_path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    checks = [
        ("flow_route_drc", f"{build}/reports/route_violations.txt",
         r"router violations after detailed route:\s*(\d+)", lambda v: v == 0, "router violations"),
        ("flow_eco_drc", f"{build}/reports/route_violations_eco.txt",
         r"router violations after the ECO's detailed route:\s*(\d+)", lambda v: v == 0, "router violations after the ECO"),
        ("flow_setup", f"{build}/reports/final.txt",
         r"setup WNS\s*(-?[\d.]+)\s*ps", lambda v: v >= 0, "setup WNS (ps)"),
        ("flow_hold", f"{build}/reports/final.txt",
         r"hold WNS\s*(-?[\d.]+)\s*ps", lambda v: v >= 0, "hold WNS (ps)"),
    ]
    failed = 0
    for key, path, pattern, good, label in checks:
        value, error = read(path, pattern, key)
        if error:
            print(error)
            failed += 1
        elif good(value):
            print(f"PASS {key}: {label} {value:g}")
        elif key in pending:
            print(f"OPEN {key}: {label} {value:g}, listed in {pending_path}")
        else:
            print(f"FAIL {key}: {label} {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: flow_gate.py BUILD PENDING")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
