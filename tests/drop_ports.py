#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top turned into plain wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The direction becomes a wire, unless the netlist declares the wire already
    for port in ports:
        direction = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;[^\n]*\n", re.M)
        declared = re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        found = direction.search(body)
        if found is None:
            sys.exit(f"drop_ports: no output declaration of {port}")
        replacement = "" if declared else f"  wire {found.group(1) or ''}{port};\n"
        body = body[:found.start()] + replacement + body[found.end():]

    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.copy, "w") as copy:
        copy.write(drop_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
