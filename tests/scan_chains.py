#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i].

Writes the length and polarity of every chain as SystemVerilog parameters for
the shift bench. With --break, also writes a copy of the netlist in which one
flop in the middle of a chain has its scan enable tied low.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^INVx")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = (master, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in ("SI", "A"):
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(source, []).append(target)

    def hops(self, net, inversions=0, seen=None):
        """Scan inputs and ports reached from a net through buffers, inverters and assigns."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        # A routed netlist drives the port net itself through an output buffer
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for target in self.aliases.get(net, []):
            if target.startswith("scan_out["):
                found.append(("port", target, inversions))
            found += self.hops(target, inversions, seen)
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                found += self.hops(pins["Y"], inversions + bool(INVERTER.match(master)), seen)
        return found

    def trace(self, chain):
        """Flops of one chain in shift order and the number of inversions on it."""
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            reached = self.hops(net)
            # Before routing the last flop can drive the port net both by its
            # name and through an assign, which is one way, not two.
            hops = list(dict.fromkeys(hop for hop in reached if hop[0] == "flop" or hop[1] == f"scan_out[{chain}]"))
            others = [hop for hop in reached if hop[0] == "port" and hop[1] != f"scan_out[{chain}]"]
            if others:
                raise ValueError(f"chain {chain} reaches {others[0][1]} after {len(flops)} flops")
            if len(hops) != 1:
                where = flops[-1] if flops else net
                raise ValueError(f"chain {chain} has {len(hops)} ways on after {where}")
            kind, name, hop_inversions = hops[0]
            inversions += hop_inversions
            if kind == "port":
                return flops, inversions
            if name in flops:
                raise ValueError(f"chain {chain} loops at {name}")
            flops.append(name)
            inversions += 1
            net = self.cells[name][1].get("QN")
            if net is None:
                raise ValueError(f"chain {chain}: {name} has no QN connection")

    def tie_scan_enable(self, name):
        start, end = self.spans[name]
        body = re.sub(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE(1'b0)", self.text[start:end])
        return self.text[:start] + body + self.text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("parameters", help="SystemVerilog include with the chain lengths and polarities")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="chain whose middle flop loses its scan enable")
    parser.add_argument("--copy", help="netlist copy for --break")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())

    lengths = []
    inverting = []
    failed = False
    for chain in range(arguments.chains):
        try:
            flops, inversions = netlist.trace(chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            lengths.append(0)
            inverting.append(0)
            continue
        lengths.append(len(flops))
        inverting.append(inversions % 2)
        print(f"chain {chain:2d}: {len(flops):5d} flops, {inversions - len(flops)} inverters, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}, first {flops[0]}, last {flops[-1]}")
        if chain == arguments.broken:
            middle = flops[len(flops) // 2]
            with open(arguments.copy, "w") as copy:
                copy.write(netlist.tie_scan_enable(middle))
            print(f"chain {chain:2d}: scan enable of {middle} tied low in {arguments.copy}")

    with open(arguments.parameters, "w") as parameters:
        parameters.write(f"// Generated by tests/scan_chains.py from {arguments.netlist}\n")
        parameters.write(f"localparam int CHAINS = {arguments.chains};\n")
        parameters.write(f"localparam int CHAIN_LENGTH [{arguments.chains}] = '{{{', '.join(map(str, lengths))}}};\n")
        parameters.write(f"localparam bit CHAIN_INVERTS [{arguments.chains}] = "
                         f"'{{{', '.join(map(str, inverting))}}};\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
