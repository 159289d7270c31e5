"""Logic cones of a flat netlist."""

import gzip
import hashlib
import os
import random
import re
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBS = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
MACRO_LIBS = ["fakeregfile_64x64.lib", "fakeregfile_32x46.lib", "fakeram7_64x256.lib"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_master(master):
    return VT_SUFFIX.sub("", master)


def plain(name):
    """An instance or net name without escapes and without the register suffix of synthesis."""
    return REGISTER_SUFFIX.sub("", name.replace("\\", "").strip())


class Library:
    """Pin directions and output functions of the kit's cells, one threshold voltage standing for all."""

    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        paths = [LIB_DIR / name for name in CELL_LIBS + MACRO_LIBS]
        missing = [str(path) for path in paths if not path.exists()]
        if missing:
            raise FileNotFoundError(f"missing Liberty file {missing[0]}")
        for path in paths:
            self._read(path, macro=path.name in MACRO_LIBS)
        if not self.functions:
            raise ValueError("no cell function read from the Liberty files")
        self._compiled = {}

    def _read(self, path, macro):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base_master(match.group(1))
                    pin = None
                    self.directions.setdefault(cell, {})
                    if macro:
                        self.sequential.add(cell)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    self.sequential.add(cell)
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    self.directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    self.functions.setdefault(cell, {})[pin] = match.group(1)

    def known(self, master):
        return base_master(master) in self.directions

    def is_leaf(self, master):
        """Whether a cell's outputs start a cone: registers, clock gates and macros."""
        return base_master(master) in self.sequential

    def direction(self, master, pin):
        return self.directions.get(base_master(master), {}).get(re.sub(r"\[\d+\]$", "", pin))

    def inputs(self, master):
        return [pin for pin, way in self.directions.get(base_master(master), {}).items() if way == "input"]

    def outputs(self, master):
        return [pin for pin, way in self.directions.get(base_master(master), {}).items() if way == "output"]

    def evaluator(self, master, pin):
        """A function of the input values, as integers of parallel bits, that gives an output's value."""
        key = (base_master(master), pin)
        if key not in self._compiled:
            text = self.functions.get(key[0], {}).get(pin)
            if text is None:
                raise KeyError(f"{master} has no function on {pin}")
            inputs = self.inputs(master)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            if expression in ("1", "0"):
                constant = expression == "1"
                self._compiled[key] = lambda values, mask, _=constant: mask if _ else 0
            else:
                code = compile(expression, f"{key[0]}.{pin}", "eval")
                self._compiled[key] = lambda values, mask, _=code, __=inputs: eval(
                    _, {}, {name: values[name] for name in __}) & mask
        return self._compiled[key]


class Netlist:
    """Instances, their pins' nets, and the driver of each net."""

    def __init__(self, library):
        self.library = library
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}

    def add_port(self, name, direction):
        self.ports[name] = direction
        if direction == "input":
            self.driver[name] = ("PORT", name)
        else:
            self.loads.setdefault(name, []).append(("PORT", name))

    def add_instance(self, name, master, connections):
        if not self.library.known(master):
            raise KeyError(f"{name}: no Liberty view of {master}")
        self.masters[name] = master
        self.pins[name] = {}
        for pin, net in connections.items():
            self.connect(name, pin, net)

    def connect(self, instance, pin, net):
        old = self.pins[instance].get(pin)
        if old is not None:
            self.disconnect(instance, pin)
        if net is None:
            return
        self.pins[instance][pin] = net
        if self.library.direction(self.masters[instance], pin) == "output":
            if net in self.driver and self.driver[net] != (instance, pin):
                raise ValueError(f"net {net} has two drivers, {self.driver[net]} and {instance}/{pin}")
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        net = self.pins[instance].pop(pin, None)
        if net is None:
            return
        if self.driver.get(net) == (instance, pin):
            del self.driver[net]
        elif (instance, pin) in self.loads.get(net, []):
            self.loads[net].remove((instance, pin))

    def registers(self):
        return [name for name, master in self.masters.items()
                if self.library.is_leaf(master) and base_master(master).startswith(("DFF", "SDF"))]

    def find_register(self, name):
        """The instance of a register given by its RTL name."""
        wanted = plain(name)
        found = [instance for instance in self.registers() if plain(instance) == wanted]
        if len(found) != 1:
            raise KeyError(f"register {name}: {len(found)} instances match")
        return found[0]

    def cone(self, nets):
        """Cells and leaves (register, clock gate or macro outputs, ports, undriven nets) behind nets."""
        cells, leaves, seen = set(), set(), set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                leaves.add(("UNDRIVEN", net))
            elif driver[0] == "PORT" or self.library.is_leaf(self.masters[driver[0]]):
                leaves.add(driver)
            else:
                cells.add(driver[0])
                for pin in self.library.inputs(self.masters[driver[0]]):
                    if pin in self.pins[driver[0]]:
                        pending.append(self.pins[driver[0]][pin])
        return cells, leaves


def read_verilog(path, library):
    """A flat gate-level netlist as synthesis writes it."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module")
    text = body.group(1)
    netlist = Netlist(library)

    # Expand the ports bit by bit
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.add_port(f"{name}[{bit}]", direction)
            else:
                netlist.add_port(name, direction)

    # Read each instance and its connections
    count = 0
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(text):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = net.strip()
        pins = {pin: None if re.fullmatch(r"\d+'[bh][0-9a-fxz]+", net) else net.lstrip("\\")
                for pin, net in pins.items()}
        netlist.add_instance(name.lstrip("\\"), master, {pin: net for pin, net in pins.items() if net})
        count += 1
    if count == 0:
        raise ValueError(f"{path}: no instance read")
    for assignment in re.findall(r"^\s*assign\b.*$", text, re.M):
        raise ValueError(f"{path}: assignments are not read ({assignment.strip()})")
    return netlist


def from_layout(layout, library):
    """The netlist of a DEF read by check_floorplan.read_def, without physical cells."""
    netlist = Netlist(library)
    for name, pin in layout["pins"].items():
        if pin.get("use", "SIGNAL") in ("SIGNAL", "CLOCK", "RESET", "SCAN", None):
            netlist.add_port(name, "output" if pin.get("direction") == "OUTPUT" else "input")
    connections = {}
    for net, members in layout["nets"].items():
        for owner, pin in members:
            if owner != "PIN":
                connections.setdefault(owner, {})[pin.replace("\\", "")] = net
    for name, component in layout["components"].items():
        if name in connections:
            netlist.add_instance(name, component[0], connections[name])
    return netlist


class Values:
    """Random values of the leaves, the same for a leaf of the same name in any netlist."""

    def __init__(self, width, seed, rules=()):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.rules = list(rules)

    def random(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def register(self, name):
        """The value of a register given by its plain name."""
        for pattern, rule in self.rules:
            if re.fullmatch(pattern, name):
                return rule(self, name)
        return self.random(name)

    def leaf(self, netlist, leaf):
        owner, pin = leaf
        if owner == "UNDRIVEN":
            raise ValueError(f"net {pin} has no driver")
        if owner == "PORT":
            return self.register(pin)
        value = self.register(plain(owner)) if pin in ("QN", "Q") else self.random(f"{plain(owner)}/{pin}")
        return value ^ self.mask if pin == "QN" else value


class Simulation:
    """Values of nets in a netlist, computed from the leaves on demand."""

    def __init__(self, netlist, values, fixed=None):
        self.netlist = netlist
        self.values = values
        self.known = dict(fixed or {})

    def net(self, name):
        netlist, mask = self.netlist, self.values.mask
        pending = [name]
        while pending:
            net = pending[-1]
            if net in self.known:
                pending.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT" or netlist.library.is_leaf(netlist.masters[driver[0]]):
                self.known[net] = self.values.leaf(netlist, driver or ("UNDRIVEN", net))
                pending.pop()
                continue
            instance, pin = driver
            master = netlist.masters[instance]
            inputs, missing = {}, []
            for input_pin in netlist.library.inputs(master):
                input_net = netlist.pins[instance].get(input_pin)
                if input_net is None:
                    raise ValueError(f"{instance}/{input_pin} ({master}) is unconnected")
                if input_net in self.known:
                    inputs[input_pin] = self.known[input_net]
                else:
                    missing.append(input_net)
            if missing:
                pending.extend(missing)
                continue
            self.known[net] = netlist.library.evaluator(master, pin)(inputs, mask)
            pending.pop()
        return self.known[name]

    def pin(self, instance, pin):
        return self.net(self.netlist.pins[instance][pin])
