# Instances, ports and nets of a DEF, with pin directions from the cell LEFs

import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
LEFS = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
    [f"lef/{name}.lef" for name in os.environ.get("SRAM_MACROS", "fakeram_256x128 fakeram_256x64").split()]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def is_block(self):
        return self.kind == "BLOCK"

    def is_buffer(self):
        return len(self.inputs()) == 1 and len(self.outputs()) == 1 and re.match(r"(BUF|HB)", self.name) is not None

    def is_flop(self):
        return re.match(r"(SDF|DFF|ASYNC_DFF)", self.name) is not None

    def is_register(self):
        return self.is_flop() or re.match(r"(DHL|DLL)", self.name) is not None

    # The SLVT share's rule (scripts/vt_share.tcl): no blocks, taps or fillers
    def counted(self):
        return not self.is_block() and self.kind not in ("CORE_WELLTAP", "CORE_SPACER") and \
            not self.kind.startswith("ENDCAP") and FLAVOUR.search(self.name) is not None


def read_lefs():
    masters = {}
    for lef in LEFS:
        path = os.path.join(PLATFORM, lef)
        if not os.path.isfile(path):
            fail(f"no cell LEF {path}")
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master and words[0] == "CLASS" and not master.kind:
                    master.kind = "_".join(word for word in words[1:] if word != ";")
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif master and pin and words[:2] == ["END", pin]:
                    pin = None
    return masters


def flavour(master):
    found = FLAVOUR.search(master)
    return found.group(1) if found else ""


def read_components(path):
    """Instance to master, from the COMPONENTS section alone"""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    components = {}
    inside = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*;\s*$", line)
                if not found:
                    fail(f"{path}:{number}: cannot parse component line: {line.strip()}")
                components[plain(found.group(1))] = found.group(2)
    fail(f"{path}: no complete COMPONENTS section")


class Design:
    """Components, ports and net connections of a DEF"""

    def __init__(self, path, masters):
        self.masters = masters
        self.components = read_components(path)
        for name, master in self.components.items():
            if master not in masters:
                fail(f"{path}: instance {name} of master {master} in no cell LEF")
        self.ports = {}
        self.nets = {}
        self.use = {}
        self.net_of = {}
        section = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PINS", "NETS"):
                    section = words[0]
                    header = False
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section == "PINS":
                    found = re.match(r"\s*- (\S+) \+ NET (\S+) .*\+ DIRECTION (\w+)", line)
                    if found:
                        self.ports[plain(found.group(1))] = found.group(3)
                    elif words[0] == "-":
                        fail(f"{path}:{number}: cannot parse pin line: {line.strip()}")
                elif section == "NETS":
                    if words[0] == "-":
                        net = plain(words[1])
                        self.nets[net] = []
                        self.use[net] = "SIGNAL"
                        text = line.split(None, 2)[2] if len(words) > 2 else ""
                        header = True
                    elif header and words[0] == "(":
                        text = line
                    elif words[0] == "+" or words[0] == "NEW":
                        text = line
                    else:
                        fail(f"{path}:{number}: cannot parse net line: {line.strip()}")
                    if header:
                        connections, plus, rest = text.partition("+")
                        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                        if len(pairs) != connections.count("("):
                            fail(f"{path}:{number}: cannot parse net connections: {line.strip()}")
                        for instance, pin in pairs:
                            self.connect(net, plain(instance), plain(pin), path)
                        if plus or text.rstrip().endswith(";"):
                            header = False
                            text = plus + rest
                    if not header and "+ USE" in text:
                        self.use[net] = re.search(r"\+ USE (\w+)", text).group(1)
        if not self.nets:
            fail(f"{path}: no nets")

    def connect(self, net, instance, pin, path):
        self.nets[net].append((instance, pin))
        if instance != "PIN":
            if instance not in self.components:
                fail(f"{path}: net {net} connects unknown instance {instance}")
            if pin not in self.master(instance).pins:
                fail(f"{path}: net {net} connects {instance}/{pin}, a pin that {self.components[instance]} lacks")
            self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.masters[self.components[instance]]

    def direction(self, instance, pin):
        """INPUT or OUTPUT as seen from the net: a block input port drives it"""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "")
        return self.master(instance).pins.get(pin, "")

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.nets[net] if self.direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.nets[net] if self.direction(instance, pin) == "INPUT"]

    def output_net(self, instance):
        outputs = self.master(instance).outputs()
        return self.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None

    def is_buffer(self, instance):
        return instance != "PIN" and self.master(instance).is_buffer()
