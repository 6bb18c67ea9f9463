#!/usr/bin/env python3
# Functional ECO patch: the changed RTL's netlist copied into the base layout's netlist

import argparse
import copy
import gzip
import os
import re
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FILES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeram7_128x64.lib",
    "fakeram7_64x256.lib",
]

# Held in functional mode, as sign-off's equivalence check holds them
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUTS = re.compile(r"scan_out\[\d+\]$")

# A net whose signature has fewer ones or zeros than this is no cut point:
# a wide AND looks constant under random words and would match any rare net.
RARE = 8
PATCH_LIMIT = 300
LARGE = 1 << 20
INVERTER = "INVx1_ASAP7_75t_L"

# Address fields count through their values in half of the patterns, since
# a decode of one address is too rare for random words.
ADDRESS_FIELD = re.compile(r"addr", re.I)
PROOF_ROUNDS = 8
ABC = os.environ.get("ABC", "yosys-abc")


class PatchError(Exception):
    pass


# Liberty

def cell_kind(master):
    """Cell name without its threshold flavour"""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def compile_function(text, inputs):
    """Liberty function as a Python function of numpy words"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"pins['{match.group(1)}']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "ZEROS", expression)
    return eval(f"lambda pins, ONES, ZEROS: {expression}")


def read_liberty():
    cells = {}
    for name in LIBERTY_FILES:
        path = LIB_DIR / name
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            groups = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                section = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", section)
                function = re.search(r"(?<![\w_])function\s*:\s*\"([^\"]*)\"", section)
                pins[group.group(2)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            kind = cell_kind(match.group(1))
            if kind in cells:
                continue
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = {}
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    stored = function is None or re.search(r"\bIQN?\b", function)
                    outputs[pin] = None if stored else compile_function(function, inputs)
            buses = set(re.findall(r"^\s*bus\s*\(\s*\"?(\w+)", body, re.M))
            cells[kind] = {"inputs": inputs, "outputs": outputs, "buses": buses}
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name.replace("\\", ""))


def is_hook(name, master):
    """ECO entry buffer, kept by name in both netlists"""
    return "release_hook" in name and master.startswith("BUF")


def hook_key(name):
    return name.replace("\\", "")


# Netlists

class Netlist:
    def __init__(self):
        self.nets = {}
        self.net_names = []
        self.ports = {}
        self.instances = {}

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def add_instance(self, name, master, pins, location=None):
        self.instances[name] = {"master": master, "pins": pins, "location": location}

    def connectivity(self, cells):
        """Driver and loads of every net, from pin directions"""
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            outputs = self.outputs_of(instance["master"], cells)
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for name, (direction, net) in self.ports.items():
            if direction == "output":
                self.loads.setdefault(net, []).append((None, name))
                self.port_of[net] = name
            else:
                self.driver[net] = (None, name)

    @staticmethod
    def outputs_of(master, cells):
        kind = cell_kind(master)
        if kind not in cells:
            raise PatchError(f"no Liberty cell for {master}")
        return cells[kind]["outputs"]


def read_dump(path):
    """The base layout's netlist as dumped from the database"""
    netlist = Netlist()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin":
                current["pins"][fields[1]] = netlist.net(fields[3])
            elif fields[0] == "inst":
                current = {"master": fields[2], "pins": {}, "location": (int(fields[3]), int(fields[4])),
                           "status": fields[5]}
                netlist.instances[fields[1]] = current
            elif fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2].lower(), netlist.net(fields[3]))
    return netlist


TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def read_verilog(path, cells):
    """Flat netlist of a synthesized top module, one net per bit"""
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    widths = {}
    position = tokens.index(";") + 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(start):
        """Bits of the expression at start, most significant first, and the position after it"""
        token = tokens[start]
        if token == "{":
            bits = []
            position = start + 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = expression(position)
                bits += part
            return bits, position + 1
        match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], start + 1
        name = name_of(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            if tokens[start + 3] == "]":
                return [f"{name}[{tokens[start + 2]}]"], start + 4
            msb, lsb = int(tokens[start + 2]), int(tokens[start + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], start + 6
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], start + 1
        return [name], start + 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(name_of(tokens[position]))
                position += 1
            position += 1
            for name in names:
                if width:
                    widths[name] = width
                if keyword in ("input", "output"):
                    bits = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = (keyword, netlist.net(bit))
            continue
        if keyword == "assign":
            raise PatchError(f"{path}: assign statements are not read")
        master, name = keyword, name_of(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                position += 4
                continue
            bits, position = expression(position + 3)
            position += 1
            if pin not in cells.get(cell_kind(master), {}).get("buses", ()):
                pins[pin] = netlist.net(bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = netlist.net(bit)
        position += 2
        netlist.add_instance(name, master, pins)
    return netlist


# Simulation

def address_words(bit, count):
    """Words in which pattern p holds bit of the number p"""
    if bit < 6:
        word = np.uint64(sum(1 << index for index in range(64) if index >> bit & 1))
        return np.full(count, word)
    return np.array([0xFFFFFFFFFFFFFFFF if word >> (bit - 6) & 1 else 0 for word in range(count)], dtype=np.uint64)


class Simulator:
    """Words on every register, port, macro output and entry buffer output; the same words for the same names"""

    def __init__(self, netlist, cells, words, seed, patterns=()):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.patterns = list(patterns)
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.run()

    def random(self, key):
        generator = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        value = generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
        bit = re.search(r"\[(\d+)\]$", key)
        address = int(bit.group(1)) if bit and ADDRESS_FIELD.search(key.split(":", 1)[1]) else None
        if address is not None:
            value[:self.words // 2] = address_words(address, self.words // 2)

        # Each counterexample of an earlier proof takes four words at the
        # end: itself, then with every address field counting through 1 to 255.
        for index, pattern in enumerate(self.patterns):
            if key not in pattern:
                continue
            end = self.words - 4 * index
            if address is None:
                value[end - 4:end] = self.ones[:4] if pattern[key] else self.zeros[:4]
            else:
                value[end - 4:end] = address_words(address, 4)
                value[end - 4] = (value[end - 4] & ~np.uint64(1)) | np.uint64(pattern[key])
        return value

    def run(self):
        netlist = self.netlist
        values = np.zeros((len(netlist.net_names), self.words), dtype=np.uint64)
        ready = set()
        for name, (direction, net) in netlist.ports.items():
            if direction == "input":
                values[net] = self.zeros if name in HELD_PORTS else self.random("port:" + name)
                ready.add(net)
        for index, name in enumerate(netlist.net_names):
            if name in ("1'b0", "1'b1"):
                values[index] = self.ones if name == "1'b1" else self.zeros
                ready.add(index)
        pending = []
        for name, instance in netlist.instances.items():
            master = instance["master"]
            pins = instance["pins"]
            if is_register(master):
                state = self.random("register:" + register_key(name))
                for pin in ("Q", "QN"):
                    if pin in pins:
                        values[pins[pin]] = state if pin == "Q" else ~state
                        ready.add(pins[pin])
            elif is_macro(master):
                outputs = self.cells[cell_kind(master)]["outputs"]
                for pin, net in pins.items():
                    if pin.split("[")[0] in outputs:
                        values[net] = self.random(f"macro:{name.replace(chr(92), '')}/{pin}")
                        ready.add(net)
            elif is_hook(name, master):
                values[pins["Y"]] = self.random("hook:" + hook_key(name))
                ready.add(pins["Y"])
            else:
                pending.append(name)

        # combinational cells in order, clock gates as AND gates
        waiting = {}
        count = {}
        queue = []
        for name in pending:
            inputs = self.input_nets(netlist.instances[name])
            missing = {net for net in inputs if net not in ready and net in netlist.driver}
            count[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
            if not missing:
                queue.append(name)
        self.values = values
        done = 0
        while queue:
            name = queue.pop()
            done += 1
            for net in self.evaluate(name):
                for follower in waiting.pop(net, []):
                    count[follower] -= 1
                    if count[follower] == 0:
                        queue.append(follower)
        if done != len(pending):
            stuck = [name for name in pending if count[name] > 0][:5]
            raise PatchError(f"combinational loop or undriven input at {', '.join(stuck)}")

    def input_nets(self, instance):
        kind = cell_kind(instance["master"])
        return [instance["pins"][pin] for pin in self.cells[kind]["inputs"] if pin in instance["pins"]]

    def evaluate(self, name):
        values = self.values
        instance = self.netlist.instances[name]
        master = instance["master"]
        pins = instance["pins"]
        if is_gate(master):
            values[pins["GCLK"]] = values[pins["CLK"]] & (values[pins["ENA"]] | values[pins["SE"]])
            return [pins["GCLK"]]
        cell = self.cells[cell_kind(master)]
        inputs = {pin: values[pins[pin]] if pin in pins else self.zeros for pin in cell["inputs"]}
        driven = []
        for pin, function in cell["outputs"].items():
            if pin in pins and function is not None:
                values[pins[pin]] = function(inputs, self.ones, self.zeros)
                driven.append(pins[pin])
        return driven


def clock_path(netlist, net):
    """Clock gates between a clock pin and its port, and the port"""
    gates = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return gates, None
        name, pin = driver
        if name is None:
            return gates, pin
        instance = netlist.instances[name]
        master = instance["master"]
        if is_gate(master):
            gates.append(name)
            net = instance["pins"]["CLK"]
        elif re.match(r"(BUF|HB|CKBUF)", master):
            net = instance["pins"]["A"]
        else:
            return gates, None
    return gates, None


def gate_key(name):
    return re.sub(r"_clone_\d+$", "", name.replace("\\", ""))


class Design:
    """A netlist with its simulated words"""

    def __init__(self, netlist, cells, words, seed, patterns=()):
        self.netlist = netlist
        self.cells = cells
        netlist.connectivity(cells)
        self.simulator = Simulator(netlist, cells, words, seed, patterns)
        self.registers = {}
        self.gates = {}
        self.hooks = {}
        for name, instance in netlist.instances.items():
            if is_register(instance["master"]):
                self.registers[register_key(name)] = name
            elif is_gate(instance["master"]):
                self.gates.setdefault(gate_key(name), []).append(name)
            elif is_hook(name, instance["master"]):
                self.hooks[hook_key(name)] = name
        self.macros = {name.replace("\\", ""): name for name, instance in netlist.instances.items()
                       if is_macro(instance["master"])}

    @property
    def values(self):
        return self.simulator.values

    def clock(self, register):
        gates, root = clock_path(self.netlist, self.netlist.instances[register]["pins"]["CLK"])
        return tuple(gate_key(gate) for gate in gates), root

    def enables(self, register):
        """Enable and test enable nets of the clock gates before a register"""
        gates, _ = clock_path(self.netlist, self.netlist.instances[register]["pins"]["CLK"])
        return [(self.netlist.instances[gate]["pins"]["ENA"], self.netlist.instances[gate]["pins"].get("SE"))
                for gate in gates]


class Comparison:
    """Compare points of the base and the ECO netlist: register inputs under the
    ECO netlist's clock enable, clock gate enables, entry buffer inputs, macro
    inputs and output ports"""

    def __init__(self, base, eco):
        self.base = base
        self.eco = eco
        self.points = []
        base_pins = []
        eco_nets = []
        masks = []
        self.base_enables = []
        self.eco_enables = []
        ones = eco.simulator.ones
        self.added = []

        def add(point, base_pin, eco_net, mask=ones, base_enables=(), eco_enables=()):
            self.points.append(point)
            base_pins.append(base_pin)
            eco_nets.append(eco_net)
            masks.append(mask)
            self.base_enables.append(list(base_enables))
            self.eco_enables.append(list(eco_enables))

        for key, name in sorted(eco.registers.items()):
            if key not in base.registers:
                self.added.append(("register", key))
                continue
            base_name = base.registers[key]
            clock = eco.clock(name)
            if base.clock(base_name) != clock:
                raise PatchError(f"{key} changes its clock from {base.clock(base_name)} to {clock}")
            mask = ones
            for gate in clock[0]:
                mask = mask & eco.values[eco.netlist.instances[eco.gates[gate][0]]["pins"]["ENA"]]
            add(("register", key), (base_name, "D"), eco.netlist.instances[name]["pins"]["D"], mask,
                base.enables(base_name), eco.enables(name))
        missing = [key for key in base.registers if key not in eco.registers]
        if missing:
            raise PatchError(f"{len(missing)} base registers are not in the ECO netlist, e.g. {missing[0]}")
        for key, names in sorted(eco.gates.items()):
            if key not in base.gates:
                self.added.append(("gate", key))
                continue
            for base_name in base.gates[key]:
                add(("gate", key, base_name), (base_name, "ENA"), eco.netlist.instances[names[0]]["pins"]["ENA"])
        for key, name in sorted(eco.hooks.items()):
            if key not in base.hooks:
                raise PatchError(f"entry buffer {key} is not in the base")
            add(("hook", key), (base.hooks[key], "A"), eco.netlist.instances[name]["pins"]["A"])
        for key, name in sorted(eco.macros.items()):
            instance = eco.netlist.instances[name]
            outputs = eco.cells[cell_kind(instance["master"])]["outputs"]
            for pin, net in sorted(instance["pins"].items()):
                if pin.split("[")[0] not in outputs and pin != "clk":
                    add(("macro", key, pin), (base.macros[key], pin), net)
        for name, (direction, net) in sorted(eco.netlist.ports.items()):
            if direction == "output" and not SCAN_OUTPUTS.match(name):
                add(("port", name), (None, name), net)
        self.base_pins = base_pins
        self.eco_nets = np.array(eco_nets)
        self.masks = np.array(masks)
        self.eco_values = eco.values[self.eco_nets] & self.masks
        self.base_nets = np.array([self.base_net(pin) for pin in base_pins])

    def base_net(self, pin):
        instance, name = pin
        if instance is None:
            return self.base.netlist.ports[name][1]
        return self.base.netlist.instances[instance]["pins"][name]

    def mismatches(self):
        """Patterns in which each point differs"""
        difference = (self.base.values[self.base_nets] & self.masks) ^ self.eco_values
        return np.bitwise_count(difference).sum(axis=1)


# Patch

class Patch:
    def __init__(self, base, eco, cells, prefix="eco"):
        self.base = base
        self.eco = eco
        self.cells = cells
        self.prefix = prefix
        self.cells_added = []      # (name, master, {pin: net name})
        self.nets_added = []
        self.reconnect = []        # (instance, pin, net name)
        self.removed = []
        self.new_flops = []
        self.realized = {}
        self.inverted = {}
        self.flops = {}
        self.serial = 0
        self.net_serial = 0
        self.words = base.values.shape[1] * 64

        # functional base nets: driven, neither clock nor held
        netlist = base.netlist
        unusable = {netlist.ports[name][1] for name in HELD_PORTS if name in netlist.ports}
        for instance in netlist.instances.values():
            for pin in ("CLK", "GCLK"):
                if pin in instance["pins"]:
                    unusable.add(instance["pins"][pin])
        self.by_signature = {}
        values = base.values
        for net in range(len(netlist.net_names)):
            if net not in unusable and net in netlist.driver:
                self.by_signature.setdefault(values[net].tobytes(), []).append(net)

    def new_name(self):
        self.serial += 1
        return f"{self.prefix}_{self.serial}"

    def new_net(self):
        self.net_serial += 1
        name = f"{self.prefix}_net_{self.net_serial}"
        self.nets_added.append(name)
        return name

    def informative(self, value):
        ones = int(np.bitwise_count(value).sum())
        return RARE <= ones <= self.words - RARE

    def location(self, net):
        """Place of a base net's driver"""
        name, pin = self.base.netlist.driver[net]
        if name is None:
            return None
        return self.base.netlist.instances[name]["location"]

    def nearest(self, candidates, anchor):
        def distance(net):
            place = self.location(net)
            if place is None or anchor is None:
                return 0
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(candidates, key=distance)

    def realize(self, net, anchor):
        """Name of a base or new net that carries the ECO net's function"""
        if net in self.realized:
            return self.realized[net]
        eco = self.eco
        value = eco.values[net]
        driver = eco.netlist.driver.get(net)
        name = eco.netlist.net_names[net]
        if net in self.flops:
            result = self.flops[net]
        elif name in ("1'b0", "1'b1") or (driver and driver[0] and eco.netlist.instances[driver[0]]["master"].startswith("TIE")):
            result = self.constant(value, anchor)
        elif self.informative(value) and value.tobytes() in self.by_signature:
            base_net = self.nearest(self.by_signature[value.tobytes()], anchor)
            result = self.base.netlist.net_names[base_net]
        elif self.informative(value) and (~value).tobytes() in self.by_signature:
            base_net = self.nearest(self.by_signature[(~value).tobytes()], anchor)
            result = self.invert(self.base.netlist.net_names[base_net])
        elif driver is None or driver[0] is None:
            raise PatchError(f"ECO net {name} has no match in the base and no driving cell")
        else:
            instance = eco.netlist.instances[driver[0]]
            master = instance["master"]
            if is_register(master) or is_macro(master) or is_gate(master) or is_hook(driver[0], master):
                raise PatchError(f"ECO net {name} from {master} {driver[0]} has no match in the base")
            pins = {}
            for pin, input_net in instance["pins"].items():
                if pin not in self.cells[cell_kind(master)]["outputs"]:
                    pins[pin] = self.realize(input_net, anchor)
            cell = self.new_name()
            result = self.new_net()
            pins[driver[1]] = result
            self.cells_added.append((cell, master, pins))
        self.realized[net] = result
        return result

    def cost(self, net, seen):
        """Cells that realize would add for an ECO net, beyond those in seen"""
        if net in self.realized or net in seen or net in self.flops:
            return 0
        seen.add(net)
        eco = self.eco
        value = eco.values[net]
        driver = eco.netlist.driver.get(net)
        if eco.netlist.net_names[net] in ("1'b0", "1'b1") or (
                driver and driver[0] and eco.netlist.instances[driver[0]]["master"].startswith("TIE")):
            return 0
        if self.informative(value) and value.tobytes() in self.by_signature:
            return 0
        if self.informative(value) and (~value).tobytes() in self.by_signature:
            return 1
        if driver is None or driver[0] is None:
            return LARGE
        instance = eco.netlist.instances[driver[0]]
        master = instance["master"]
        if is_register(master) or is_macro(master) or is_gate(master) or is_hook(driver[0], master):
            return LARGE
        return 1 + sum(self.cost(input_net, seen) for input_net in eco.simulator.input_nets(instance))

    def mend(self, base_net, eco_net, mask, anchor):
        """A net for a changed point: the ECO cone copied, or the base net ORed or
        ANDed with one or two nets of that cone, whichever adds fewer cells"""
        eco = self.eco
        old = self.base.values[base_net] & mask
        new = eco.values[eco_net] & mask
        best = (self.cost(eco_net, set()), None, eco_net)
        cone = []
        stack = [eco_net]
        while stack and len(cone) < 400:
            net = stack.pop()
            if net in cone:
                continue
            cone.append(net)
            driver = eco.netlist.driver.get(net)
            if driver and driver[0] is not None:
                instance = eco.netlist.instances[driver[0]]
                master = instance["master"]
                if not (is_register(master) or is_macro(master) or is_gate(master) or is_hook(driver[0], master)):
                    stack += eco.simulator.input_nets(instance)
        costs = {net: self.cost(net, set()) for net in cone}
        cheap = [net for net in cone if costs[net] < best[0]]
        added = (new & ~old).any()
        removed = (old & ~new).any()

        def fits(term, operation):
            if operation == "or":
                return not (removed or (new & ~old & ~term).any() or (term & ~new).any())
            return not (added or (new & ~term).any() or (old & term & ~new).any())

        for net in cheap:
            term = eco.values[net] & mask
            for operation, cell in (("or", "OR2x2_ASAP7_75t_L"), ("and", "AND2x2_ASAP7_75t_L")):
                if 1 + costs[net] < best[0] and fits(term, operation):
                    best = (1 + costs[net], cell, net)

        # the base net ORed with the AND of two cone nets, or ANDed with their OR
        for first, one in enumerate(cheap):
            for two in cheap[first + 1:]:
                if 1 + costs[one] + costs[two] >= best[0]:
                    continue
                for operation, cell, term in (("or", "AO21x1_ASAP7_75t_L", eco.values[one] & eco.values[two]),
                                              ("and", "OA21x2_ASAP7_75t_L", eco.values[one] | eco.values[two])):
                    if fits(term & mask, operation):
                        seen = set()
                        cost = 1 + self.cost(one, seen) + self.cost(two, seen)
                        if cost < best[0]:
                            best = (cost, cell, (one, two))
        if best[0] >= LARGE:
            raise PatchError(f"ECO net {eco.netlist.net_names[eco_net]} cannot be built from the base")
        _, operation, net = best
        if operation is None:
            return self.realize(net, anchor)
        old_name = self.base.netlist.net_names[base_net]
        if operation.startswith(("AO21", "OA21")):
            pins = {"A1": self.realize(net[0], anchor), "A2": self.realize(net[1], anchor), "B": old_name}
        else:
            pins = {"A": old_name, "B": self.realize(net, anchor)}
        pins["Y"] = self.new_net()
        self.cells_added.append((self.new_name(), operation, pins))
        return pins["Y"]

    def invert(self, base_name):
        if base_name not in self.inverted:
            cell = self.new_name()
            net = self.new_net()
            self.cells_added.append((cell, INVERTER, {"A": base_name, "Y": net}))
            self.inverted[base_name] = net
        return self.inverted[base_name]

    def constant(self, value, anchor):
        level = "TIEHI" if value.any() else "TIELO"
        candidates = []
        for name, instance in self.base.netlist.instances.items():
            if instance["master"].startswith(level):
                candidates += list(instance["pins"].values())
        if not candidates:
            raise PatchError(f"no {level} cell in the base")
        return self.base.netlist.net_names[self.nearest(candidates, anchor)]


def build_patch(base, eco, cells, comparison, mismatch):
    patch = Patch(base, eco, cells)
    base_netlist = base.netlist
    eco_netlist = eco.netlist

    # new registers first, so that cones can end on their outputs
    for point in comparison.added:
        if point[0] != "register":
            raise PatchError(f"{point} is new and not a register")
        name = eco.registers[point[1]]
        instance = eco_netlist.instances[name]
        match = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", instance["master"])
        if not match:
            raise PatchError(f"new register {name} is a {instance['master']}")
        gates, root = clock_path(eco_netlist, instance["pins"]["CLK"])
        if gates:
            raise PatchError(f"new register {name} is behind a clock gate")
        output = re.sub(r"[^\w.\[\]]", "_", f"{patch.prefix}_{register_key(name)}")
        patch.nets_added.append(output)
        patch.flops[instance["pins"]["QN"]] = output
        patch.new_flops.append({"name": name, "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                                "clock": root, "qn": output, "d": instance["pins"]["D"]})

    # changed points, each from the nearest nets that the base already has
    for index in np.flatnonzero(mismatch):
        point = comparison.points[index]
        name, pin = comparison.base_pins[index]
        eco_net = int(comparison.eco_nets[index])
        if point[0] == "port":
            driver = base_netlist.driver.get(base_netlist.ports[pin][1])
            if not driver or driver[0] is None or not base_netlist.instances[driver[0]]["master"].startswith("BUF"):
                raise PatchError(f"output {pin} has no port buffer to take the patch")
            name, pin = driver[0], "A"
        anchor = base_netlist.instances[name]["location"]
        base_net = base_netlist.instances[name]["pins"][pin]
        patch.reconnect.append((name, pin, patch.mend(base_net, eco_net, comparison.masks[index], anchor)))

    # A new register's cone is anchored at the centre of its unit's registers.
    for flop in patch.new_flops:
        unit = flop["name"].split(".")[0] + "."
        places = [base_netlist.instances[name]["location"] for key, name in base.registers.items()
                  if key.startswith(unit) and base_netlist.instances[name]["location"]]
        anchor = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places)) if places else None
        flop["d_net"] = patch.realize(flop["d"], anchor)
    return patch


def patched_netlist(base_netlist, patch):
    """The base netlist with the patch applied, for the check and the sweep"""
    netlist = Netlist()
    netlist.nets = dict(base_netlist.nets)
    netlist.net_names = list(base_netlist.net_names)
    netlist.ports = dict(base_netlist.ports)
    for name, instance in base_netlist.instances.items():
        netlist.instances[name] = {"master": instance["master"], "pins": dict(instance["pins"]),
                                   "location": instance["location"]}
    for name, master, pins in patch.cells_added:
        netlist.add_instance(name, master, {pin: netlist.net(net) for pin, net in pins.items()})
    for flop in patch.new_flops:
        pins = {"D": netlist.net(flop["d_net"]), "QN": netlist.net(flop["qn"])}
        pins.update({pin: netlist.net(net) for pin, net in flop.get("scan", {}).items()})
        netlist.add_instance(flop["name"], flop["master"], pins)
    for instance, pin, net in patch.reconnect:
        netlist.instances[instance]["pins"][pin] = netlist.net(net)
    for name in patch.removed:
        del netlist.instances[name]
    return netlist


def sweep(base_netlist, patch, cells):
    """Base cells that drive nothing once the patch is in, and so on back"""
    netlist = patched_netlist(base_netlist, patch)
    netlist.connectivity(cells)
    removed = []
    candidates = set(netlist.instances)
    while candidates:
        found = set()
        for name in candidates:
            instance = netlist.instances.get(name)
            if instance is None:
                continue
            master = instance["master"]
            if is_register(master) or is_macro(master) or is_gate(master) or name.startswith(patch.prefix):
                continue
            if not re.match(r"[A-Z]", master) or master.startswith(("TAPCELL", "DECAP", "FILLER")):
                continue
            outputs = Netlist.outputs_of(master, cells)
            nets = [net for pin, net in instance["pins"].items() if pin in outputs]
            if nets and all(not netlist.loads.get(net) for net in nets):
                found.add(name)
        for name in found:
            instance = netlist.instances.pop(name)
            removed.append(name)
            for pin, net in instance["pins"].items():
                if netlist.loads.get(net):
                    netlist.loads[net] = [load for load in netlist.loads[net] if load[0] != name]
        candidates = set()
        for name in found:
            for net in base_netlist.instances[name]["pins"].values():
                driver = netlist.driver.get(net)
                if driver and driver[0] in netlist.instances:
                    candidates.add(driver[0])
    return removed


# Clock leaves and scan chains for the new registers

LEAF_BOUNDS = {2: 16, 3: 24}


def leaf_load(places):
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
    return len(places) + 0.4 * span


def choose_leaf(netlist, target, clock, taken):
    """The nearest clock_leaf buffer of the clock that takes one more register within its size's bound"""
    leaves = []
    for name, instance in netlist.instances.items():
        if not name.startswith("clock_leaf_") or not instance["master"].startswith("BUF"):
            continue
        if clock_path(netlist, instance["pins"]["A"])[1] != clock:
            continue
        x, y = instance["location"]
        leaves.append((abs(x - target[0]) + abs(y - target[1]), name))
    for _, name in sorted(leaves):
        instance = netlist.instances[name]
        net = instance["pins"]["Y"]
        sinks = [netlist.instances[load]["location"] for load, _ in netlist.loads.get(net, []) if load]
        sinks += taken.get(name, [])
        if len(sinks) + 1 > 16:
            continue
        xs = [x for x, _ in sinks]
        ys = [y for _, y in sinks]
        # placed inside the group's box, so that the leaf's span does not grow
        place = (min(max(target[0], min(xs)), max(xs)), min(max(target[1], min(ys)), max(ys)))
        strength = int(re.match(r"BUFx(\d+)", instance["master"]).group(1))
        bound = LEAF_BOUNDS.get(strength, 32)
        if leaf_load(sinks + [place]) <= bound:
            taken.setdefault(name, []).append(place)
            return name, net, place
    raise PatchError(f"no clock leaf of {clock} can take a register near {target}")


def scan_successor(netlist, loads, masters, net, depth=0):
    """The load of a register's output that starts its scan path: an SI pin, a scan port, or a buffer before one"""
    for load, pin in loads.get(net, []):
        if load is None:
            if SCAN_OUTPUTS.match(pin):
                return (load, pin)
            continue
        master = masters.get(load) or netlist.instances[load]["master"]
        if pin == "SI" and master.startswith("SDFH"):
            return (load, pin)
        if depth < 12 and pin == "A" and re.match(r"(BUF|HB|INV)", master):
            output = netlist.instances[load]["pins"]["Y"]
            if len(loads.get(output, [])) == 1 and scan_successor(netlist, loads, masters, output, depth + 1):
                return (load, pin)
    return None


def stitch(netlist, patch):
    """Clock leaf, scan enable and chain place of each new register"""
    taken = {}
    loads = {net: list(entries) for net, entries in netlist.loads.items()}
    masters = {}
    for flop in patch.new_flops:
        name, leaf_net, place = choose_leaf(netlist, flop["target"], flop["clock"], taken)
        flop["location"] = place
        flop["leaf"] = name

        # The new register follows the nearest scan register on its leaf, so
        # that its shift paths stay on one leaf.
        best = None
        for load, pin in netlist.loads.get(leaf_net, []):
            if load is None or not netlist.instances[load]["master"].startswith("SDFH"):
                continue
            x, y = netlist.instances[load]["location"]
            distance = abs(x - place[0]) + abs(y - place[1])
            output = netlist.instances[load]["pins"]["QN"]
            if scan_successor(netlist, loads, masters, output) and (best is None or distance < best[0]):
                best = (distance, load)
        if best is None:
            raise PatchError(f"leaf {name} has no scan register to follow")
        previous = netlist.instances[best[1]]["pins"]
        successor = scan_successor(netlist, loads, masters, previous["QN"])
        if successor[0] is None:
            raise PatchError(f"{best[1]} ends its chain at {successor[1]}")
        flop["follows"] = best[1]
        flop["scan"] = {"CLK": netlist.net_names[leaf_net], "SE": netlist.net_names[previous["SE"]],
                        "SI": netlist.net_names[previous["QN"]]}
        patch.reconnect.append((successor[0], successor[1], flop["qn"]))

        # the chain as it now stands, for the next new register
        loads[previous["QN"]] = [load for load in loads[previous["QN"]] if load != successor] + [(flop["name"], "SI")]
        masters[flop["name"]] = flop["master"]


def place_targets(base_netlist, patch):
    """Each new cell at the centre of what it connects to, found by a few rounds of averaging"""
    places = {}
    members = {}
    for name, master, pins in patch.cells_added:
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)
    for flop in patch.new_flops:
        for net in (flop["d_net"], flop["qn"]):
            members.setdefault(net, []).append(flop["name"])
    fixed = {}
    for net_name in members:
        if net_name in base_netlist.nets:
            driver = base_netlist.driver.get(base_netlist.nets[net_name])
            if driver and driver[0] is not None:
                fixed[net_name] = [base_netlist.instances[driver[0]]["location"]]
    for instance, pin, net in patch.reconnect:
        fixed.setdefault(net, []).append(base_netlist.instances[instance]["location"])
    movable = [name for name, _, _ in patch.cells_added] + [flop["name"] for flop in patch.new_flops]
    connections = {name: [] for name in movable}
    for net, names in members.items():
        for name in names:
            connections[name].append(net)
    all_points = [point for points in fixed.values() for point in points]
    centre = (sum(x for x, _ in all_points) // max(len(all_points), 1), sum(y for _, y in all_points) // max(len(all_points), 1))
    for name in movable:
        places[name] = centre
    for _ in range(50):
        for name in movable:
            xs = []
            ys = []
            for net in connections[name]:
                for point in fixed.get(net, []):
                    xs.append(point[0])
                    ys.append(point[1])
                for other in members[net]:
                    if other != name:
                        xs.append(places[other][0])
                        ys.append(places[other][1])
            if xs:
                places[name] = (sum(xs) // len(xs), sum(ys) // len(ys))
    return places


# Output

def brace(name):
    return "{" + name + "}"


def odb_name(name):
    """Database spelling of a netlist name: brackets are escaped"""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def write_patch(path, patch, places, base_netlist):
    lines = ["# Functional ECO patch, written by scripts/eco_patch.py",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set eco_nets {}",
             "set eco_cells {}",
             ""]
    lines.append("# nets")
    for net in patch.nets_added:
        lines.append(f"odb::dbNet_create $block {brace(odb_name(net))}")
        lines.append(f"lappend eco_nets {brace(odb_name(net))}")
    lines.append("")

    def net_ref(net):
        return f"[$block findNet {brace(net if net in base_netlist.nets else odb_name(net))}]"

    lines.append("# cells")
    cells = [(name, master, pins) for name, master, pins in patch.cells_added]
    cells += [(flop["name"], flop["master"], dict(flop["scan"], D=flop["d_net"], QN=flop["qn"]))
              for flop in patch.new_flops]
    for name, master, pins in cells:
        x, y = places[name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {brace(odb_name(name))}]")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"dict set eco_cells [$inst getName] {{{x} {y}}}")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect {net_ref(net)}")
    lines.append("")

    # The entry buffers are dont_touch, which bars any edit of their pins,
    # so the flag is lifted for the edit and set again.
    lines.append("# pins moved to the patch")
    for instance, pin, net in patch.reconnect:
        if instance is None:
            raise PatchError(f"port {pin} cannot be reconnected")
        name = instance if instance in base_netlist.instances else odb_name(instance)
        lines.append(f"set inst [$block findInst {brace(name)}]")
        lines.append("set touch [$inst isDoNotTouch]")
        lines.append("$inst setDoNotTouch 0")
        lines.append(f"set iterm [$inst findITerm {pin}]")
        lines.append("lappend eco_nets [[$iterm getNet] getName]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net_ref(net)}")
        lines.append("$inst setDoNotTouch $touch")
    lines.append("")

    lines.append("# cells that drive nothing now")
    for name in patch.removed:
        instance = base_netlist.instances[name]
        lines.append(f"set inst [$block findInst {brace(name)}]")
        for pin, net in instance["pins"].items():
            lines.append(f"lappend eco_nets {brace(base_netlist.net_names[net])}")
        lines.append("odb::dbInst_destroy $inst")
    Path(path).write_text("\n".join(lines) + "\n")


# Proof

TRUTH_TABLES = {}


def truth_table(cells, kind, pin):
    """On-set rows of a cell output, in the order of the cell's inputs"""
    if (kind, pin) not in TRUTH_TABLES:
        inputs = cells[kind]["inputs"]
        rows = np.arange(1 << len(inputs), dtype=np.uint64)
        values = {name: (rows >> np.uint64(len(inputs) - 1 - index)) & np.uint64(1)
                  for index, name in enumerate(inputs)}
        ones = np.ones(len(rows), dtype=np.uint64)
        result = cells[kind]["outputs"][pin](values, ones, np.zeros(len(rows), dtype=np.uint64)) & np.uint64(1)
        TRUTH_TABLES[kind, pin] = [format(int(row), f"0{len(inputs)}b") if inputs else ""
                                   for row in np.flatnonzero(result)]
    return TRUTH_TABLES[kind, pin]


class Miter:
    """Both netlists as BLIF over the same named free inputs, one output per compare point"""

    def __init__(self):
        self.inputs = {}

    def input(self, key):
        return self.inputs.setdefault(key, f"i{len(self.inputs)}")

    def network(self, design, roots):
        """BLIF lines of the cones behind the roots: (output name, net, [(enable, test enable)])"""
        netlist = design.netlist
        cells = design.cells
        lines = [".names zero"]
        written = set()

        def name(net):
            return f"n{net}"

        def source(net):
            """BLIF line for a net that starts a cone, or None for a cell output"""
            net_name = netlist.net_names[net]
            if net_name in ("1'b0", "1'b1"):
                return [f".names {name(net)}"] + (["1"] if net_name == "1'b1" else [])
            driver = netlist.driver.get(net)
            if driver is None:
                return [f".names {self.input('floating:' + str(id(design)) + ':' + net_name)} {name(net)}", "1 1"]
            instance_name, pin = driver
            if instance_name is None:
                if pin in HELD_PORTS:
                    return [f".names {name(net)}"]
                return [f".names {self.input('port:' + pin)} {name(net)}", "1 1"]
            instance = netlist.instances[instance_name]
            master = instance["master"]
            if is_register(master):
                state = self.input("register:" + register_key(instance_name))
                return [f".names {state} {name(net)}", "1 1" if pin == "Q" else "0 1"]
            if is_macro(master):
                return [f".names {self.input('macro:' + instance_name.replace(chr(92), '') + '/' + pin)} {name(net)}",
                        "1 1"]
            if is_hook(instance_name, master):
                return [f".names {self.input('hook:' + hook_key(instance_name))} {name(net)}", "1 1"]
            if is_gate(master):
                raise PatchError(f"gated clock {net_name} reaches a compare point")
            return None

        stack = [net for _, net, enables in roots for net in [net] + [net for pair in enables for net in pair
                                                                      if net is not None]]
        while stack:
            net = stack.pop()
            if net in written:
                continue
            written.add(net)
            line = source(net)
            if line is not None:
                lines += line
                continue
            instance = netlist.instances[netlist.driver[net][0]]
            kind = cell_kind(instance["master"])
            pin = netlist.driver[net][1]
            inputs = []
            for input_pin in cells[kind]["inputs"]:
                if input_pin in instance["pins"]:
                    inputs.append(name(instance["pins"][input_pin]))
                    stack.append(instance["pins"][input_pin])
                else:
                    inputs.append("zero")
            lines.append(f".names {' '.join(inputs)} {name(net)}")
            lines += [f"{row} 1" if row else "1" for row in truth_table(cells, kind, pin)]

        for output, net, enables in roots:
            terms = [name(net)]
            for enable, test in enables:
                if test is None:
                    terms.append(name(enable))
                    continue
                lines += [f".names {name(enable)} {name(test)} {output}_{len(terms)}", "1- 1", "-1 1"]
                terms.append(f"{output}_{len(terms)}")
            lines += [f".names {' '.join(terms)} {output}", "1" * len(terms) + " 1"]
        return lines

    def write(self, path, lines, outputs):
        text = [".model miter", ".inputs " + " ".join(self.inputs.values()), ".outputs " + " ".join(outputs)]
        Path(path).write_text("\n".join(text + lines + [".end", ""]))


def abc(commands):
    result = subprocess.run([ABC, "-c", commands], capture_output=True, text=True)
    return result.stdout + result.stderr


def prove(patched, eco, comparison, work):
    """Equivalence of every compare point: None, or the failing point and a counterexample

    ABC's new checker proves the whole pair; for a failure, the failing
    point alone goes through the old checker, which names its inputs.
    """
    work = Path(work)

    def write(points, stem):
        outputs = [f"o{index}" for index in points]
        miter = Miter()
        patched_lines = miter.network(patched, [(f"o{index}", int(comparison.base_nets[index]),
                                                 comparison.base_enables[index]) for index in points])
        eco_lines = miter.network(eco, [(f"o{index}", int(comparison.eco_nets[index]),
                                         comparison.eco_enables[index]) for index in points])
        miter.write(work / f"{stem}_patched.blif", patched_lines, outputs)
        miter.write(work / f"{stem}_eco.blif", eco_lines, outputs)
        return miter, work / f"{stem}_patched.blif", work / f"{stem}_eco.blif"

    points = list(range(len(comparison.points)))
    _, patched_path, eco_path = write(points, "proof")
    log = abc(f"read {patched_path}; strash; &get; &w {work}/proof_patched.aig; "
              f"read {eco_path}; strash; &get; &w {work}/proof_eco.aig; "
              f"&cec {work}/proof_patched.aig {work}/proof_eco.aig")
    if "Networks are equivalent" in log:
        return None
    # &cec reports a point whose two sides are one node in opposite phases
    # as trivially different, without a miter run.
    failing = (re.search(r"Disproved at least one output of the miter \(zero-based number (\d+)\)", log)
               or re.search(r"Output (\d+) trivially differs", log))
    if "NOT EQUIVALENT" not in log or not failing:
        raise PatchError("ABC decided nothing: " + " ".join(log.split()[-30:]))

    point = points[int(failing.group(1))]
    miter, patched_path, eco_path = write([point], "counterexample")
    log = abc(f"cec -T 900 -C 1000000 {patched_path} {eco_path}")
    found = re.search(r"INPUT:(.*?)\.\s+OUTPUT:", log, re.S)
    if "NOT EQUIVALENT" not in log or not found:
        raise PatchError(f"no counterexample for {point_text(comparison.points[point])}: "
                         + " ".join(log.split()[-30:]))
    names = {value: key for key, value in miter.inputs.items()}
    pattern = {names[name]: int(value) for name, value in re.findall(r"(i\d+) = 1'h([01])", found.group(1))}
    return comparison.points[point], pattern


# Self-check

def simulate_check(base_netlist, patch, eco_netlist, cells, words, seed):
    """Points where the patched base differs from the ECO netlist on fresh words"""
    patched = Design(patched_netlist(base_netlist, patch), cells, words, seed)
    eco = Design(eco_netlist, cells, words, seed)
    comparison = Comparison(patched, eco)
    mismatch = comparison.mismatches()
    return [comparison.points[index] for index in np.flatnonzero(mismatch)] + comparison.added


def proof_check(base_netlist, patch, eco, cells, work):
    """The patched base against the ECO design, on the ECO design's words"""
    simulator = eco.simulator
    patched = Design(patched_netlist(base_netlist, patch), cells, simulator.words, simulator.seed, simulator.patterns)
    comparison = Comparison(patched, eco)
    return comparison, prove(patched, eco, comparison, work)


def wrong_copy(patch, cells):
    """The patch with one added cell given a cell of other function and the same pins"""
    for index, (name, master, pins) in enumerate(patch.cells_added):
        kind = cell_kind(master)
        inputs = sorted(cells[kind]["inputs"])
        for other, cell in cells.items():
            if other != kind and sorted(cell["inputs"]) == inputs and list(cell["outputs"]) == list(cells[kind]["outputs"]) \
                    and not other.startswith(("ICG", "DFF", "SDF", "fakeram")) and re.search(r"x\d", other):
                wrong = copy.copy(patch)
                wrong.cells_added = list(patch.cells_added)
                wrong.cells_added[index] = (name, other + "_ASAP7_75t_L", pins)
                return wrong, f"{name} as {other} in place of {kind}"
    raise PatchError("no cell of the patch can be swapped for the wrong-patch check")


def point_text(point):
    return " ".join(point[1:]) if point[0] in ("register", "port", "hook") else " ".join(point)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Functional ECO patch of the base layout's netlist")
    parser.add_argument("--base", required=True, help="netlist dump of the base database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--patch", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=PATCH_LIMIT, help="added and removed cells allowed")
    parser.add_argument("--wrong", action="store_true",
                        help="check a patch with one wrong cell, which must fail, and write nothing")
    arguments = parser.parse_args()
    work = Path(arguments.patch).parent

    try:
        cells = read_liberty()
        base_netlist = read_dump(arguments.base)
        eco_netlist = read_verilog(arguments.eco, cells)

        # A cut point is found on words and then proven. Each counterexample
        # of a failed proof joins the words, and the patch is built again.
        patterns = []
        for attempt in range(PROOF_ROUNDS):
            base = Design(base_netlist, cells, arguments.words, arguments.seed, patterns)
            eco = Design(eco_netlist, cells, arguments.words, arguments.seed, patterns)
            comparison = Comparison(base, eco)
            mismatch = comparison.mismatches()
            kinds = {}
            for index in np.flatnonzero(mismatch):
                kinds[comparison.points[index][0]] = kinds.get(comparison.points[index][0], 0) + 1
            print(f"eco_patch: round {attempt + 1}: {int(np.count_nonzero(mismatch))} changed points "
                  f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
                  f"{len(comparison.added)} new registers")
            if attempt == 0:
                for index in np.flatnonzero(mismatch):
                    print(f"eco_patch: changed {point_text(comparison.points[index])}")
                for point in comparison.added:
                    print(f"eco_patch: new register {point[1]}")

            patch = build_patch(base, eco, cells, comparison, mismatch)
            places = place_targets(base_netlist, patch)
            for flop in patch.new_flops:
                flop["target"] = places[flop["name"]]
            stitch(base_netlist, patch)
            _, failed = proof_check(base_netlist, patch, eco, cells, work)
            if failed is None:
                print(f"eco_patch: round {attempt + 1}: patched netlist proven equivalent to the ECO netlist")
                break
            point, pattern = failed
            print(f"eco_patch: round {attempt + 1}: proof fails at {point_text(point)}, "
                  f"counterexample added to the words")
            if 4 * (len(patterns) + 1) > arguments.words // 2:
                raise PatchError("no room in the words for another counterexample")
            patterns.append(pattern)
        else:
            raise PatchError(f"no proven patch in {PROOF_ROUNDS} rounds")

        for flop in patch.new_flops:
            places[flop["name"]] = flop["location"]
            print(f"eco_patch: {flop['name']} on {flop['leaf']}, after {flop['follows']} in its scan chain")
        patch.removed = sweep(base_netlist, patch, cells)
        added_count = len(patch.cells_added) + len(patch.new_flops)
        print(f"eco_patch: {len(patch.cells_added)} gates and {len(patch.new_flops)} registers added, "
              f"{len(patch.removed)} base cells removed, {len(patch.reconnect)} pins reconnected, "
              f"{len(patch.nets_added)} nets added")

        # self-check: fresh words, then the proof once more with the sweep in
        checked, description = (wrong_copy(patch, cells) if arguments.wrong else (patch, "the patch"))
        failures = []
        mismatches = simulate_check(base_netlist, checked, eco_netlist, cells, arguments.words, arguments.seed + 1000)
        if mismatches:
            for point in mismatches[:10]:
                print(f"eco_patch:   mismatch at {point_text(point)}")
            failures.append(f"{len(mismatches)} points differ on fresh words")
            print(f"eco_patch: FAIL simulation of {description}: {len(mismatches)} points differ on fresh words")
        else:
            print(f"eco_patch: PASS simulation of {description}: every point matches on fresh words")
        comparison, failed = proof_check(base_netlist, checked, eco, cells, work)
        if failed:
            failures.append(f"not equivalent at {point_text(failed[0])}")
            print(f"eco_patch: FAIL proof of {description}: not equivalent at {point_text(failed[0])}")
        else:
            print(f"eco_patch: PASS proof of {description}: {len(comparison.points)} compare points equivalent")
        if failures:
            raise PatchError(f"{description}: {'; '.join(failures)}")
        if arguments.wrong:
            print(f"eco_patch: FAIL the check passed {description}")
            return 2
        if added_count + len(patch.removed) > arguments.limit:
            raise PatchError(f"{added_count} added and {len(patch.removed)} removed cells exceed {arguments.limit}")
        write_patch(arguments.patch, patch, places, base_netlist)
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"eco_patch: FAIL {error}")
        return 1
    print("eco_patch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
