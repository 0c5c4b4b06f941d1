#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys
import time

sys.setrecursionlimit(100000)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", f"{FLOW_HOME}/platforms/asap7")
LIB_DIR = f"{PLATFORM_DIR}/lib/NLDM"
LIBRARY_GROUPS = ["SEQ_{vt}VT_SS_nldm_220123.lib", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  "AO_{vt}VT_SS_nldm_211120.lib.gz", "OA_{vt}VT_SS_nldm_211120.lib.gz"]
FLAVOURS = ("R", "L", "SL")
MACRO_LIBRARIES = [f"{LIB_DIR}/fakeram7_2048x39.lib", "build/lut_tile/lut_tile_slow.lib", "build/classifier/classifier_slow.lib"]
SPARE_TYPES = ["NAND2", "NOR2", "AND2", "OR2", "XOR2", "AO22", "INV", "BUF"]
COVER_TYPES = ["NAND2", "NOR2", "AND2", "OR2", "XOR2", "AO22", "INV"]
SIGNATURE_KEY_BITS = 256
CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


class EcoError(Exception):
    pass


def log(message):
    print(message, flush=True)


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# liberty

LIBERTY_ITEM = re.compile(
    r'(?<![\w.])(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|(?<![\w.])(direction|function|next_state|clocked_on|bus_type|bit_from|bit_to|clock_gating_integrated_cell'
    r'|state_function|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock|is_macro_cell)\s*:\s*"?([^";\n]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flop = None
        self.latch = False
        self.gate = False
        self.macro = False
        self.statetable = False

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]


def read_liberty(paths, cells, macro=False):
    for path in paths:
        text = open_text(path)
        types = {}
        cell = current = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = Cell(name)
                    cell.macro = macro
                    cells[name] = cell
                    current = cell.__dict__
                elif kind in ("pin", "bus") and cell is not None:
                    current = {"kind": kind}
                    cell.pins[name] = current
                elif kind in ("ff", "latch") and cell is not None:
                    current = {"vars": [part.strip() for part in name.split(",")]}
                    if kind == "ff":
                        cell.flop = current
                    else:
                        cell.latch = True
                elif kind == "statetable" and cell is not None:
                    cell.statetable = True
                    current = None
                elif kind == "type":
                    current = {}
                    types[name] = current
            elif current is not None:
                key, value = match.group(3), match.group(4).strip()
                if key == "clock_gating_integrated_cell" and cell is not None:
                    cell.gate = True
                elif key == "is_macro_cell" and cell is not None:
                    cell.macro = True
                else:
                    current[key] = value
        for cell_name, cell in cells.items():
            for pin in cell.pins.values():
                if pin.get("kind") == "bus" and "bus_type" in pin and "range" not in pin:
                    bus_type = types.get(pin["bus_type"]) or types.get(pin["bus_type"].strip('"'))
                    if bus_type is None:
                        raise EcoError(f"{path}: bus type {pin['bus_type']} of {cell_name} is not defined")
                    pin["range"] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
    return cells


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("!", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("c", int(token))
        else:
            node = ("v", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"can't read function {text!r}")
    return tree


def function_code(tree, lookup):
    kind = tree[0]
    if kind == "v":
        return lookup(tree[1])
    if kind == "c":
        return "M" if tree[1] else "0"
    if kind == "!":
        return f"(M ^ {function_code(tree[1], lookup)})"
    operator = {"&": " & ", "|": " | ", "^": " ^ "}[kind]
    return "(" + operator.join(function_code(term, lookup) for term in tree[1]) + ")"


def function_value(tree, values):
    kind = tree[0]
    if kind == "v":
        return values[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "!":
        return 1 - function_value(tree[1], values)
    results = [function_value(term, values) for term in tree[1]]
    if kind == "&":
        return int(all(results))
    if kind == "|":
        return int(any(results))
    return sum(results) % 2


def default_libraries(cell_names):
    flavours = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            flavours.add(match.group(1))
    paths = []
    for flavour in sorted(flavours):
        if flavour not in FLAVOURS:
            raise EcoError(f"unknown cell flavour {flavour}")
        paths += [f"{LIB_DIR}/asap7sc7p5t_{group.format(vt=flavour)}" for group in LIBRARY_GROUPS]
    return paths


# verilog

VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        return [f"1'b{(int(token) >> bit) & 1}" for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        value = 0
    else:
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Instance:
    def __init__(self, name, cell, connections, span):
        self.name = name
        self.cell = cell
        self.connections = connections
        self.span = span
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_names = []
        self.directions = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.first_item = None

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = []
        for name in self.port_names:
            for bit in self.bits(name):
                result.append((bit, self.directions.get(name)))
        return result


def read_verilog(path):
    text = open_text(path)
    clean = VERILOG_COMMENT.sub(lambda match: " " * len(match.group()), text)
    matches = list(VERILOG_TOKEN.finditer(clean))
    tokens = [match.group() for match in matches]
    modules = {}
    module = None
    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise EcoError(f"{path}: expected {token!r} near {' '.join(tokens[position:position + 8])}")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        first = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            position += 1
            second = int(tokens[position])
            position += 1
        else:
            second = first
        expect("]")
        return first, second

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                repeat = int(tokens[position])
                position += 1
                inner = parse_expression()
                expect("}")
                return inner * repeat
            bits = []
            while True:
                bits += parse_expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token or re.fullmatch(r"\d+", token):
            position += 1
            return constant_bits(token)
        position += 1
        name = token if token.startswith("\\") else token
        if position < count and tokens[position] == "[":
            first, second = parse_range()
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        return module.bits(name)

    while position < count:
        token = tokens[position]
        start = matches[position].start()
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] in DECLARATIONS:
                        raise EcoError(f"{path}: ANSI port lists are not read")
                    if tokens[position] != ",":
                        module.port_names.append(tokens[position])
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            module = None
            position += 1
        elif token in DECLARATIONS:
            kind = token
            position += 1
            while tokens[position] in ("signed", "wire", "reg", "logic"):
                position += 1
            vector = parse_range() if tokens[position] == "[" else None
            while tokens[position] != ";":
                if tokens[position] == ",":
                    position += 1
                    continue
                name = tokens[position]
                position += 1
                if vector:
                    module.vectors[name] = vector
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if tokens[position] == "=":
                    raise EcoError(f"{path}: net declaration assignments are not read")
            position += 1
        elif token == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        elif module is not None and re.match(r"[A-Za-z_\\]", token):
            cell = token
            position += 1
            if tokens[position] == "#":
                position += 1
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            name = tokens[position]
            name = name[1:] if name.startswith("\\") else name
            position += 1
            expect("(")
            connections = []
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise EcoError(f"{path}: instance {name} connects by position")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                bits = [] if tokens[position] == ")" else parse_expression()
                expect(")")
                connections.append((pin, bits))
            position += 1
            end = matches[position].end()
            expect(";")
            if module.first_item is None:
                module.first_item = start
            module.instances[name] = Instance(name, cell, connections, (start, end))
        else:
            raise EcoError(f"{path}: can't read near {' '.join(tokens[position:position + 8])}")
    return modules, text


def read_netlist(path, top):
    modules, text = read_verilog(path)
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    netlist = modules[top]
    netlist.path = path
    netlist.text = text
    netlist.stubs = {name: module for name, module in modules.items() if name != top}
    return netlist


def bind_pins(netlist, cells):
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        stub = netlist.stubs.get(instance.cell)
        for pin, bits in instance.connections:
            if not bits:
                continue
            if len(bits) == 1 and not (cell and cell.pins.get(pin, {}).get("kind") == "bus"):
                instance.pins[pin] = bits[0]
                continue
            if cell and pin in cell.pins and "range" in cell.pins[pin]:
                first, second = cell.pins[pin]["range"]
            elif stub and pin in stub.vectors:
                first, second = stub.vectors[pin]
            else:
                first, second = len(bits) - 1, 0
            step = -1 if first >= second else 1
            indices = list(range(first, second + step, step))
            if bits and len(indices) != len(bits):
                raise EcoError(f"{netlist.path}: {instance.name}/{pin} has {len(bits)} bits, its cell {len(indices)}")
            instance.bus_keys = getattr(instance, "bus_keys", {})
            instance.bus_keys[pin] = [f"{pin}[{index}]" for index in indices]
            for index, bit in zip(indices, bits):
                instance.pins[f"{pin}[{index}]"] = bit


def pin_direction(cells, stubs, cell_name, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    cell = cells.get(cell_name)
    if cell and base in cell.pins:
        return cell.pins[base].get("direction")
    stub = stubs.get(cell_name)
    if stub:
        return stub.directions.get(base)
    return None


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def net_text(name):
    return name + " " if name.startswith("\\") else name


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# DEF components and pins

def read_def(path):
    text = open_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if placed:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            places[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    pins = {}
    if "\nPINS " in text:
        start = text.index("\nPINS ")
        end = text.index("\nEND PINS", start)
        for block in re.split(r"\n\s*-\s+", text[start:end])[1:]:
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if net and placed:
                pins[re.sub(r"\\(.)", r"\1", block.split()[0])] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return places, pins


# design model and simulation

def bus_of(key):
    match = re.match(r"(.*)\[(\d+)\]$", key)
    if match:
        return match.group(1), int(match.group(2))
    return key, 0


def sparse_bits(generator, width):
    """random bits, one in eight set"""
    return generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)


class Sources:
    """random source values shared by both netlists, keyed by name"""

    def __init__(self, seed, width, held=None):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held or {}
        self.cache = {}
        self.bus_masks = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key.startswith("port:") and key[5:] in self.held:
            value = self.mask if self.held[key[5:]] else 0
        else:
            bus, bit = bus_of(key)
            if bus not in self.bus_masks:
                generator = random.Random(f"{self.seed}/{bus}/masks")
                zero = sparse_bits(generator, self.width) & sparse_bits(generator, self.width)
                small = [sparse_bits(generator, self.width) for _ in range(3)]
                ones = sparse_bits(generator, self.width) & generator.getrandbits(self.width)
                self.bus_masks[bus] = (zero, small, ones)
            zero, small, ones = self.bus_masks[bus]
            value = random.Random(f"{self.seed}/{key}").getrandbits(self.width)
            forced = zero
            for index, limit in enumerate((1, 2, 4)):
                if bit >= limit:
                    forced |= small[index]
            value = (value & ~forced & self.mask) | ones
        self.cache[key] = value
        return value


class LocalSources(Sources):
    """vectors near given ones: each repeats one of them with a few source bits flipped"""

    def __init__(self, seed, width, around, indices, held):
        super().__init__(seed, width, held)
        self.around = around
        self.indices = indices

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        original = self.around.value(key)
        pattern = sum(((original >> index) & 1) << position for position, index in enumerate(self.indices))
        value = 0
        for start in range(0, self.width, len(self.indices)):
            value |= pattern << start
        value &= self.mask
        if not (key.startswith("port:") and key[5:] in self.held):
            generator = random.Random(f"{self.seed}/{key}/flip")
            value ^= sparse_bits(generator, self.width) & generator.getrandbits(self.width)
        self.cache[key] = value
        return value


class Design:
    def __init__(self, netlist, cells, options, role):
        self.netlist = netlist
        self.cells = cells
        self.role = role
        self.options = options
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.register_keys = {}
        self.gates = []
        self.boxes = []
        self.logic = []
        self.physical = []
        self.build()

    def register_key(self, name):
        return name.split("$", 1)[0] if "$" in name else name

    def build(self):
        netlist, cells = self.netlist, self.cells
        for bit, direction in netlist.port_bits():
            if direction == "input":
                self.drive(bit, ("port", bit))
            elif direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            stub = netlist.stubs.get(instance.cell)
            if not instance.pins:
                self.physical.append(instance.name)
                continue
            if cell is None and stub is None:
                raise EcoError(f"{netlist.path}: no Liberty view of {instance.cell} ({instance.name})")
            if cell is not None and (cell.latch or (cell.statetable and not cell.gate)):
                raise EcoError(f"{netlist.path}: {instance.name} ({instance.cell}) is a latch, which this script does not model")
            if cell is not None and cell.flop:
                key = self.register_key(instance.name)
                if key in self.registers:
                    raise EcoError(f"{netlist.path}: registers {self.registers[key]} and {instance.name} share the name {key}")
                self.registers[key] = instance.name
                self.register_keys[instance.name] = key
                kind = "flop"
            elif cell is not None and cell.gate:
                self.gates.append(instance.name)
                kind = "gate"
            elif cell is None or cell.macro or not any("function" in cell.pins[pin] for pin in cell.outputs()):
                self.boxes.append(instance.name)
                kind = "box"
            else:
                self.logic.append(instance.name)
                kind = "logic"
            instance.kind = kind
            instance.pins_direction = {}
            for pin, net in instance.pins.items():
                direction = pin_direction(cells, netlist.stubs, instance.cell, pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {instance.cell} has no pin {pin} ({instance.name})")
                instance.pins_direction[pin] = direction
                if direction == "output":
                    self.drive(net, (instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for index, (left, right) in enumerate(self.netlist.assigns):
            self.drive(left, ("assign", index))
            self.loads.setdefault(right, []).append(("assign", index))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.drivers[net] = ("const", int(net[3]))
        self.clock_nets = self.find_clock_nets()

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise EcoError(f"{self.netlist.path}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def instance(self, name):
        return self.netlist.instances[name]

    def cell(self, name):
        return self.cells.get(self.netlist.instances[name].cell)

    def is_repeater(self, name):
        instance = self.netlist.instances.get(name)
        if instance is None or instance.kind != "logic":
            return None
        return repeater_pins(self.cells[instance.cell])

    def flop_pins(self, name):
        cell = self.cell(name)
        clock = cell.flop["clocked_on"].strip()
        outputs = cell.outputs()
        return clock, outputs

    def trace_clock(self, net):
        gates = []
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return {"source": None, "net": net, "gates": gates, "parity": parity}
            if driver[0] == "port":
                return {"source": driver[1], "gates": gates, "parity": parity}
            if driver[0] == "assign":
                net = self.netlist.assigns[driver[1]][1]
                continue
            if driver[0] == "const":
                return {"source": net, "gates": gates, "parity": parity}
            instance = self.instance(driver[0])
            if instance.kind == "gate":
                gates.append(instance.name)
                clock_pin = [pin for pin in self.cell(instance.name).inputs()
                             if not self.cell(instance.name).pins[pin].get("clock_gate_enable_pin")
                             and not self.cell(instance.name).pins[pin].get("clock_gate_test_pin")]
                net = instance.pins.get(clock_pin[0])
                continue
            repeater = self.is_repeater(instance.name)
            if repeater:
                parity ^= repeater[2]
                net = instance.pins.get(repeater[0])
                continue
            return {"source": None, "net": net, "driver": instance.name, "gates": gates, "parity": parity}
        return {"source": None, "net": net, "gates": gates, "parity": parity}

    def find_clock_nets(self):
        roots = set()
        for name in self.registers.values():
            clock, _ = self.flop_pins(name)
            net = self.instance(name).pins.get(clock)
            if net is None:
                continue
            trace = self.trace_clock(net)
            if trace["source"] and not trace["source"].startswith("1'b"):
                roots.add(trace["source"])
        clock_nets = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for load, pin in self.loads.get(net, []):
                if load in ("port", "assign"):
                    if load == "assign":
                        pending.append(self.netlist.assigns[pin][0])
                    continue
                instance = self.instance(load)
                if instance.kind == "gate" and not self.cell(load).pins[pin].get("clock_gate_enable_pin") \
                        and not self.cell(load).pins[pin].get("clock_gate_test_pin"):
                    pending += [net for pin, net in instance.pins.items() if instance.pins_direction[pin] == "output"]
                elif self.is_repeater(load):
                    output = instance.pins.get(self.is_repeater(load)[1])
                    if output:
                        pending.append(output)
        return clock_nets

    def source_keys(self):
        keys = {}
        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                keys[bit] = f"port:{bit}"
        for name in self.boxes:
            instance = self.instance(name)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output":
                    keys[net] = f"box:{name}/{pin}"
        for name in self.gates:
            instance = self.instance(name)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output":
                    keys[net] = f"gate:{name}"
        return keys

    def compile(self):
        """topological order and generated code for bit-parallel simulation"""
        cells = self.cells
        net_ids = {}

        def net_id(net):
            if net not in net_ids:
                net_ids[net] = len(net_ids)
            return net_ids[net]

        source_keys = self.source_keys()
        lines = []
        source_list = []
        for net, key in source_keys.items():
            lines.append(f"    v[{net_id(net)}] = S[{len(source_list)}]")
            source_list.append(key)
        lines.append(f"    v[{net_id(CONSTANT_ONE)}] = M")
        net_id(CONSTANT_ZERO)

        # flop outputs from their state
        self.flop_polarity = {}
        for key, name in self.registers.items():
            instance = self.instance(name)
            cell = cells[instance.cell]
            state, complement = cell.flop["vars"][:2]
            next_state = parse_function(cell.flop["next_state"])
            data_values = {pin: 0 for pin in cell.inputs()}
            if "D" not in data_values:
                raise EcoError(f"{instance.cell} has no D pin")
            data_values["D"] = 1
            polarity = function_value(next_state, data_values)
            self.flop_polarity[name] = polarity
            index = len(source_list)
            source_list.append(f"reg:{key}")
            state_code = f"S[{index}]" if polarity else f"(M ^ S[{index}])"
            for pin in cell.outputs():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                tree = parse_function(cell.pins[pin]["function"])
                code = function_code(tree, lambda var: state_code if var == state else f"(M ^ {state_code})" if var == complement else "0")
                lines.append(f"    v[{net_id(net)}] = {code}")

        # combinational cells in topological order
        waiting = {}
        ready = []
        users = {}
        for name in self.logic:
            instance = self.instance(name)
            inputs = set()
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] != "output" and net is not None:
                    driver = self.drivers.get(net)
                    if driver and driver[0] not in ("port", "const") and (driver[0] == "assign" or self.instance(driver[0]).kind == "logic"):
                        inputs.add(net)
            waiting[name] = len(inputs)
            for net in inputs:
                users.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)
        assign_users = {}
        for index, (left, right) in enumerate(self.netlist.assigns):
            assign_users.setdefault(right, []).append(index)
        order = []
        done_nets = set()

        def finish(net):
            pending = [net]
            while pending:
                net = pending.pop()
                if net in done_nets:
                    continue
                done_nets.add(net)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
                for index in assign_users.get(net, []):
                    order.append(("assign", index))
                    pending.append(self.netlist.assigns[index][0])

        for net, driver in self.drivers.items():
            if driver[0] != "assign" and (driver[0] in ("port", "const") or self.instance(driver[0]).kind != "logic"):
                finish(net)
        while ready:
            name = ready.pop()
            order.append(("logic", name))
            instance = self.instance(name)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output" and net is not None:
                    finish(net)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise EcoError(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, for example {stuck[0]}")
        undriven = set()
        for kind, item in order:
            if kind == "assign":
                left, right = self.netlist.assigns[item]
                lines.append(f"    v[{net_id(left)}] = v[{net_id(right)}]")
                continue
            instance = self.instance(item)
            cell = cells[instance.cell]

            def lookup(pin):
                net = instance.pins.get(pin)
                if net is None:
                    undriven.add(f"{instance.name}/{pin}")
                    return "0"
                if net not in self.drivers:
                    undriven.add(net)
                return f"v[{net_id(net)}]"
            for pin in cell.outputs():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                lines.append(f"    v[{net_id(net)}] = {function_code(parse_function(cell.pins[pin]['function']), lookup)}")
        self.order = order
        self.undriven = sorted(undriven)
        for net in self.loads:
            net_id(net)
        self.net_ids = net_ids
        self.source_list = source_list
        code = "def simulate(S, M):\n    v = [0] * %d\n%s\n    return v\n" % (len(net_ids), "\n".join(lines))
        scope = {}
        exec(compile(code, f"<{self.role} netlist>", "exec"), scope)
        self.simulate_code = scope["simulate"]
        self.compile_points()

    def value_code(self, net):
        if net is None:
            return "0"
        return f"v[{self.net_ids[net]}]"

    def compile_points(self):
        """compare points: register next states, outputs, macro inputs and clock-gate enables"""
        points = {}
        ignored = self.options.ignore_outputs
        for bit, direction in self.netlist.port_bits():
            if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in ignored):
                points[f"out:{bit}"] = {"code": self.value_code(bit), "net": bit}
        for name in self.boxes:
            instance = self.instance(name)
            cell = self.cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] != "input":
                    continue
                base = re.sub(r"\[\d+\]$", "", pin)
                if cell and cell.pins.get(base, {}).get("clock") == "true":
                    continue
                if net in self.clock_nets:
                    continue
                points[f"box:{name}/{pin}"] = {"code": self.value_code(net), "net": net}
        for name in self.gates:
            instance = self.instance(name)
            cell = self.cell(name)
            for pin, net in instance.pins.items():
                if cell.pins[pin].get("clock_gate_enable_pin") or cell.pins[pin].get("clock_gate_test_pin"):
                    points[f"gate:{name}/{pin}"] = {"code": self.value_code(net), "net": net}
        for key, name in self.registers.items():
            instance = self.instance(name)
            cell = self.cell(name)
            tree = parse_function(cell.flop["next_state"])
            code = function_code(tree, lambda pin: self.value_code(instance.pins.get(pin)))
            if not self.flop_polarity[name]:
                code = f"(M ^ {code})"
            points[f"reg:{key}"] = {"code": code, "net": instance.pins.get("D")}
        self.points = points
        keys = list(points)
        code = "def evaluate(v, M):\n    return [\n%s\n    ]\n" % ",\n".join(f"        {points[key]['code']}" for key in keys)
        scope = {}
        exec(compile(code, f"<{self.role} points>", "exec"), scope)
        self.point_keys = keys
        self.evaluate_code = scope["evaluate"]

    def simulate(self, sources, states=None):
        values = []
        for key in self.source_list:
            if states is not None and key in states:
                values.append(states[key])
            else:
                values.append(sources.value(key))
        return self.simulate_code(values, sources.mask)

    def point_values(self, values, mask):
        return dict(zip(self.point_keys, self.evaluate_code(values, mask)))

    def gate_enables(self, values):
        enables = {}
        for name in self.gates:
            instance = self.instance(name)
            cell = self.cell(name)
            value = 0
            for pin, net in instance.pins.items():
                if cell.pins[pin].get("clock_gate_enable_pin") or cell.pins[pin].get("clock_gate_test_pin"):
                    if net is not None:
                        value |= values[self.net_ids[net]]
            enables[name] = value
        return enables

    def register_clocks(self):
        clocks = {}
        for key, name in self.registers.items():
            clock, _ = self.flop_pins(name)
            net = self.instance(name).pins.get(clock)
            clocks[key] = self.trace_clock(net) if net else {"source": None, "gates": [], "parity": 0}
        return clocks

    def source_of(self, net):
        """source key and inversion of a net that starts a cone, or None"""
        if not hasattr(self, "sources_by_net"):
            sources = {net: (key, 0) for net, key in self.source_keys().items()}
            for key, name in self.registers.items():
                instance = self.instance(name)
                for pin in self.cell(name).outputs():
                    if instance.pins.get(pin) is not None:
                        sources[instance.pins[pin]] = (f"reg:{key}", 1 - output_polarity(self.cell(name), pin, self.flop_polarity[name]))
            self.sources_by_net = sources
        return self.sources_by_net.get(net)

    def support(self, net, limit):
        """source keys in the cone of a net, or None beyond the limit"""
        memo = self.__dict__.setdefault("support_memo", {})
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            source = self.source_of(current)
            driver = self.drivers.get(current)
            if source is not None:
                memo[current] = frozenset([source[0]])
                continue
            if driver is None or driver[0] == "const":
                memo[current] = frozenset()
                continue
            if driver[0] == "assign":
                inputs = [self.netlist.assigns[driver[1]][1]]
            else:
                instance = self.instance(driver[0])
                inputs = [input_net for pin, input_net in instance.pins.items()
                          if instance.pins_direction[pin] != "output" and input_net is not None]
            if not expanded:
                stack.append((current, True))
                stack += [(input_net, False) for input_net in inputs if input_net not in memo]
                continue
            result = set()
            for input_net in inputs:
                part = memo.get(input_net)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > limit:
                    result = None
                    break
            memo[current] = frozenset(result) if result is not None else None
        return memo[net]

    def cone_value(self, net, assignment, mask):
        """value of a net from values of the source keys in its cone"""
        values = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            source = self.source_of(current)
            driver = self.drivers.get(current)
            if source is not None:
                values[current] = assignment[source[0]] ^ (mask if source[1] else 0)
                continue
            if driver is None or driver[0] == "const":
                values[current] = mask if driver and driver[1] else 0
                continue
            if driver[0] == "assign":
                right = self.netlist.assigns[driver[1]][1]
                if right in values:
                    values[current] = values[right]
                else:
                    stack += [(current, True), (right, False)]
                continue
            instance = self.instance(driver[0])
            cell = self.cells[instance.cell]
            inputs = cell.inputs()
            missing = [instance.pins[pin] for pin in inputs if instance.pins.get(pin) is not None and instance.pins[pin] not in values]
            if missing:
                stack.append((current, True))
                stack += [(input_net, False) for input_net in missing]
                continue
            evaluate = cell_evaluator(cell, driver[1])
            values[current] = evaluate([values[instance.pins[pin]] if instance.pins.get(pin) is not None else 0 for pin in inputs], mask)
        return values[net]


EVALUATORS = {}
REPEATERS = {}


def repeater_pins(cell):
    """input, output and inversion of a one-input cell that passes its input, or None"""
    if cell.name not in REPEATERS:
        inputs, outputs = cell.inputs(), cell.outputs()
        result = None
        if len(inputs) == 1 and len(outputs) == 1 and "function" in cell.pins[outputs[0]]:
            tree = parse_function(cell.pins[outputs[0]]["function"])
            if tree == ("v", inputs[0]):
                result = (inputs[0], outputs[0], 0)
            elif tree == ("!", ("v", inputs[0])):
                result = (inputs[0], outputs[0], 1)
        REPEATERS[cell.name] = result
    return REPEATERS[cell.name]


def cell_evaluator(cell, pin):
    key = (cell.name, pin)
    if key not in EVALUATORS:
        inputs = cell.inputs()
        code = function_code(parse_function(cell.pins[pin]["function"]), lambda name: f"i[{inputs.index(name)}]")
        EVALUATORS[key] = eval(f"lambda i, M: {code}")
    return EVALUATORS[key]


def output_polarity(cell, pin, flop_polarity):
    """1 if a flop's output pin carries the stored data value, 0 if its complement"""
    state, complement = cell.flop["vars"][:2]
    first = 1 if flop_polarity else 0
    return function_value(parse_function(cell.pins[pin]["function"]), {state: first, complement: 1 - first})


# patch network

class Network:
    def __init__(self):
        self.nodes = []
        self.index = {}

    def make(self, node):
        if node not in self.index:
            self.index[node] = len(self.nodes)
            self.nodes.append(node)
        return self.index[node]

    def const(self, value):
        return self.make(("const", value))

    def leaf(self, signal):
        return self.make(("leaf", signal))

    def is_const(self, node):
        return self.nodes[node][0] == "const"

    def negate(self, node):
        kind = self.nodes[node]
        if kind[0] == "const":
            return self.const(1 - kind[1])
        if kind[0] == "not":
            return kind[1]
        return self.make(("not", node))

    def complementary(self, first, second):
        return self.nodes[first] == ("not", second) or self.nodes[second] == ("not", first)

    def conj(self, first, second):
        for one, other in ((first, second), (second, first)):
            if self.is_const(one):
                return other if self.nodes[one][1] else self.const(0)
        if first == second:
            return first
        if self.complementary(first, second):
            return self.const(0)
        return self.make(("and",) + tuple(sorted((first, second))))

    def disj(self, first, second):
        for one, other in ((first, second), (second, first)):
            if self.is_const(one):
                return self.const(1) if self.nodes[one][1] else other
        if first == second:
            return first
        if self.complementary(first, second):
            return self.const(1)
        return self.make(("or",) + tuple(sorted((first, second))))

    def exclusive(self, first, second):
        for one, other in ((first, second), (second, first)):
            if self.is_const(one):
                return self.negate(other) if self.nodes[one][1] else other
        if first == second:
            return self.const(0)
        if self.complementary(first, second):
            return self.const(1)
        inverted = 0
        if self.nodes[first][0] == "not":
            first, inverted = self.nodes[first][1], inverted ^ 1
        if self.nodes[second][0] == "not":
            second, inverted = self.nodes[second][1], inverted ^ 1
        node = self.make(("xor",) + tuple(sorted((first, second))))
        return self.negate(node) if inverted else node

    def mux(self, select, high, low):
        if self.is_const(select):
            return high if self.nodes[select][1] else low
        if high == low:
            return high
        if self.is_const(high):
            return self.disj(select, low) if self.nodes[high][1] else self.conj(self.negate(select), low)
        if self.is_const(low):
            return self.disj(self.negate(select), high) if self.nodes[low][1] else self.conj(select, high)
        if self.complementary(high, low):
            return self.negate(self.exclusive(select, high))
        if self.nodes[select][0] == "not":
            select, high, low = self.nodes[select][1], low, high
        return self.make(("mux", select, high, low))


def variable_masks(count):
    full = (1 << (1 << count)) - 1
    masks = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = block * 2
        while width < (1 << count):
            pattern |= pattern << width
            width *= 2
        masks.append(pattern)
    return full, masks


def decompose(network, table, variables):
    """disjoint-support decomposition of a truth table into and, or, xor and mux nodes"""
    count = len(variables)
    full, masks = variable_masks(count)

    def cofactor(function, index, value):
        if value:
            part = function & masks[index]
            return part | (part >> (1 << index))
        part = function & ~masks[index] & full
        return part | (part << (1 << index))

    def exists(function, indices):
        for index in indices:
            function = cofactor(function, index, 0) | cofactor(function, index, 1)
        return function

    def forall(function, indices):
        for index in indices:
            function = cofactor(function, index, 0) & cofactor(function, index, 1)
        return function

    def restrict(function, indices):
        for index in indices:
            function = cofactor(function, index, 0)
        return function

    def build(function, support):
        support = [index for index in support if cofactor(function, index, 0) != cofactor(function, index, 1)]
        if not support:
            return network.const(function & 1)
        if len(support) == 1:
            node = variables[support[0]]
            return node if function == masks[support[0]] else network.negate(node)
        for size in range(1, len(support) // 2 + 1):
            for first in itertools.combinations(support, size):
                second = [index for index in support if index not in first]
                high, low = exists(function, second), exists(function, first)
                if high & low == function:
                    return network.conj(build(high, first), build(low, second))
                high, low = forall(function, second), forall(function, first)
                if high | low == function:
                    return network.disj(build(high, first), build(low, second))
                high, low = restrict(function, second), restrict(function, first)
                constant = full if function & 1 else 0
                if high ^ low ^ constant == function:
                    return network.exclusive(build(high, first), build(low ^ constant, second))

        def weight(index):
            rest = [other for other in support if other != index]
            return sum(1 for other in rest for part in (cofactor(function, index, 0), cofactor(function, index, 1))
                       if cofactor(part, other, 0) != cofactor(part, other, 1))
        index = min(support, key=weight)
        rest = [other for other in support if other != index]
        low, high = cofactor(function, index, 0), cofactor(function, index, 1)
        node = variables[index]
        if low & ~high & full == 0:
            return network.disj(build(low, rest), network.conj(node, build(high, rest)))
        if high & ~low & full == 0:
            return network.disj(build(high, rest), network.conj(network.negate(node), build(low, rest)))
        return network.mux(node, build(high, rest), build(low, rest))

    return build(table, list(range(count)))


def gate_node(network, cell, pin, input_nodes):
    """a cell output as a node over the nodes on its input pins"""
    unique = []
    for node in input_nodes.values():
        if not network.is_const(node) and node not in unique:
            unique.append(node)
    if len(unique) > 12:
        raise EcoError(f"{cell.name} has {len(unique)} inputs, too many to decompose")
    full, masks = variable_masks(len(unique))
    values = {}
    for name, node in input_nodes.items():
        values[name] = (full if network.nodes[node][1] else 0) if network.is_const(node) else masks[unique.index(node)]
    code = function_code(parse_function(cell.pins[pin]["function"]), lambda name: f"values[{name!r}]")
    table = eval(code, {"values": values, "M": full})
    return decompose(network, table, unique)


# cover with spare types

def cover(network, roots, weights):
    """map nodes onto the spare gate types, each root in positive polarity"""
    memo = {}

    def as_and(node, polarity):
        kind = network.nodes[node]
        if kind[0] == "not":
            return as_and(kind[1], 1 - polarity)
        if kind[0] == "and" and polarity == 0:
            return [(kind[1], 0), (kind[2], 0)]
        if kind[0] == "or" and polarity == 1:
            return [(kind[1], 1), (kind[2], 1)]
        return None

    def options(node, polarity):
        kind = network.nodes[node]
        result = []
        if kind[0] in ("leaf", "const"):
            if polarity == 0 or kind[0] == "const":
                result.append(("wire", []))
        elif kind[0] == "not":
            result.append(("pass", [(kind[1], 1 - polarity)]))
        elif kind[0] == "and":
            first, second = kind[1], kind[2]
            if polarity == 0:
                result += [("AND2", [(first, 0), (second, 0)]), ("NOR2", [(first, 1), (second, 1)])]
            else:
                result += [("NAND2", [(first, 0), (second, 0)]), ("OR2", [(first, 1), (second, 1)])]
        elif kind[0] == "or":
            first, second = kind[1], kind[2]
            if polarity == 0:
                result += [("OR2", [(first, 0), (second, 0)]), ("NAND2", [(first, 1), (second, 1)])]
                left, right = as_and(first, 0), as_and(second, 0)
                if left and right:
                    result.append(("AO22", left + right))
                if left:
                    result.append(("AO22", left + [(second, 0), (second, 0)]))
                if right:
                    result.append(("AO22", right + [(first, 0), (first, 0)]))
            else:
                result += [("NOR2", [(first, 0), (second, 0)]), ("AND2", [(first, 1), (second, 1)])]
        elif kind[0] == "xor":
            first, second = kind[1], kind[2]
            if polarity == 0:
                result += [("XOR2", [(first, 0), (second, 0)]), ("XOR2", [(first, 1), (second, 1)]),
                           ("AO22", [(first, 0), (second, 1), (first, 1), (second, 0)])]
            else:
                result += [("XOR2", [(first, 0), (second, 1)]), ("XOR2", [(first, 1), (second, 0)]),
                           ("AO22", [(first, 0), (second, 0), (first, 1), (second, 1)])]
        elif kind[0] == "mux":
            select, high, low = kind[1], kind[2], kind[3]
            result.append(("AO22", [(select, 0), (high, polarity), (select, 1), (low, polarity)]))
        return result

    def best(node):
        if node in memo:
            return memo[node]
        memo[node] = None
        direct = []
        for polarity in (0, 1):
            choice = (float("inf"), None)
            for kind, children in options(node, polarity):
                cost = weights.get(kind, 0)
                for child, child_polarity in set(children):
                    result = best(child)
                    if result is None:
                        cost = float("inf")
                        break
                    cost += result[child_polarity][0]
                if cost < choice[0]:
                    choice = (cost, (kind, children))
            direct.append(choice)
        for polarity in (0, 1):
            inverted = direct[1 - polarity][0] + weights["INV"]
            if inverted < direct[polarity][0]:
                direct[polarity] = (inverted, ("INV", [(node, 1 - polarity)]))
        memo[node] = direct
        return direct

    gates = []
    emitted = {}

    def emit(node, polarity):
        if (node, polarity) in emitted:
            return emitted[(node, polarity)]
        kind = network.nodes[node]
        choice = best(node)[polarity][1]
        if choice[0] == "wire":
            signal = kind[1] if kind[0] == "leaf" else ("const", kind[1] ^ polarity)
        elif choice[0] == "pass":
            signal = emit(*choice[1][0])
        elif choice[0] == "INV" and choice[1][0][0] == node:
            signal = add_gate("INV", [emit(node, 1 - polarity)])
        else:
            signal = add_gate(choice[0], [emit(child, child_polarity) for child, child_polarity in choice[1]])
        emitted[(node, polarity)] = signal
        return signal

    def add_gate(kind, inputs):
        gates.append({"id": len(gates), "type": kind, "inputs": inputs})
        return ("gate", len(gates) - 1)

    for root in roots:
        best(root)
    signals = [emit(root, 0) for root in roots]
    return gates, signals


# spares

def abstract_type(cell):
    """spare gate kind of a cell, with its Liberty input pins in the kind's order"""
    if cell is None or cell.flop or cell.gate or cell.macro:
        return None, None
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(outputs) != 1 or "function" not in cell.pins[outputs[0]]:
        return None, None
    tree = parse_function(cell.pins[outputs[0]]["function"])
    kinds = {
        1: [("BUF", lambda a: a), ("INV", lambda a: 1 - a)],
        2: [("NAND2", lambda a, b: 1 - (a & b)), ("NOR2", lambda a, b: 1 - (a | b)), ("AND2", lambda a, b: a & b),
            ("OR2", lambda a, b: a | b), ("XOR2", lambda a, b: a ^ b)],
        4: [("AO22", lambda a, b, c, d: (a & b) | (c & d))],
    }
    for kind, reference in kinds.get(len(inputs), []):
        for order in itertools.permutations(inputs):
            if all(function_value(tree, dict(zip(order, values))) == reference(*values)
                   for values in itertools.product((0, 1), repeat=len(inputs))):
                return kind, list(order)
    return None, None


def find_spares(design, prefix):
    spares = {}
    ties = {}
    for name, instance in design.netlist.instances.items():
        if not name.startswith(prefix) or not instance.pins:
            continue
        cell = design.cells.get(instance.cell)
        if cell and not cell.inputs() and cell.outputs() and cell.pins[cell.outputs()[0]].get("function") == "0":
            net = instance.pins.get(cell.outputs()[0])
            if net:
                ties[net] = name
    for name, instance in design.netlist.instances.items():
        if not name.startswith(prefix) or not instance.pins:
            continue
        cell = design.cells.get(instance.cell)
        if cell is None:
            continue
        if cell.flop:
            kind, order = "FLOP", None
        else:
            kind, order = abstract_type(cell)
        if kind is None:
            continue
        inputs_tied = all(instance.pins.get(pin) in ties or instance.pins.get(pin) is None for pin in cell.inputs())
        outputs_open = all(instance.pins.get(pin) is None or not design.loads.get(instance.pins[pin]) for pin in cell.outputs())
        spares[name] = {"name": name, "cell": instance.cell, "type": kind, "order": order, "free": inputs_tied and outputs_open}
    return spares, ties


# scan chains

def scan_chains(design):
    scan_cells = {name for name in design.registers.values() if {"SI", "SE"} <= set(design.cell(name).inputs())}

    def trace_back(net, entry):
        # The entry is the pin that an inserted flop takes over. It moves back only through repeaters whose
        # output feeds nothing else, so that a buffer shared with functional loads keeps its input.
        entry_net = net
        shared = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = design.drivers.get(net)
            if driver is None:
                return None, entry, entry_net
            if driver[0] == "port":
                return ("port", driver[1]), entry, entry_net
            if driver[0] in ("const", "assign"):
                return ("other", str(driver)), entry, entry_net
            if driver[0] in scan_cells:
                return ("flop", driver[0]), entry, entry_net
            repeater = design.is_repeater(driver[0])
            if repeater is None:
                return ("other", driver[0]), entry, entry_net
            shared = shared or len(design.loads.get(net, [])) != 1
            net = design.instance(driver[0]).pins.get(repeater[0])
            if not shared:
                entry, entry_net = (driver[0], repeater[0]), net
        return None, entry, entry_net

    following = {}
    links = {}
    unchained = []
    for name in sorted(scan_cells):
        previous, entry, net = trace_back(design.instance(name).pins.get("SI"), (name, "SI"))
        if previous is None or previous[0] == "other":
            unchained.append(name)
            continue
        following.setdefault(previous, []).append(("flop", name))
        links[("flop", name)] = {"entry": entry, "net": net}
    for bit, direction in design.netlist.port_bits():
        if direction == "output" and bit.startswith("scan_out"):
            previous, entry, net = trace_back(bit, ("port", bit))
            if previous and previous[0] == "flop":
                following.setdefault(previous, []).append(("port", bit))
                links[("port", bit)] = {"entry": entry, "net": net}
    chains = {}
    position = {}
    for start in [key for key in following if key[0] == "port"]:
        chain = []
        current = start
        seen = set()
        while current in following and current not in seen:
            seen.add(current)
            successors = following[current]
            flops = [item for item in successors if item[0] == "flop"]
            ports = [item for item in successors if item[0] == "port"]
            if len(flops) > 1 or (flops and ports):
                raise EcoError(f"scan chain from {start[1]} forks after {current[1]}")
            if ports:
                chains[start[1]] = {"flops": chain, "out": ports[0][1]}
                break
            if not flops:
                chains[start[1]] = {"flops": chain, "out": None}
                break
            current = flops[0]
            chain.append(current[1])
        else:
            chains[start[1]] = {"flops": chain, "out": None}
        for index, name in enumerate(chain):
            position[name] = (start[1], index)
    return {"chains": chains, "position": position, "links": links, "unchained": unchained, "scan_cells": scan_cells}


def clock_periods(path):
    """period of each clock port of an SDC file, where a variable takes the smallest value it is set to"""
    text = open_text(path)
    values = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)", text, re.M):
        values.setdefault(name, []).append(value)

    def resolve(token, depth=0):
        if token.startswith("$"):
            found = [resolve(value, depth + 1) for value in values.get(token[1:], [])] if depth < 8 else []
            found = [value for value in found if value is not None]
            return min(found) if found else None
        try:
            return float(token)
        except ValueError:
            return None
    periods = {}
    for line in re.findall(r"create_clock\s+(.*)", text):
        period = re.search(r"-period\s+(\S+)", line)
        port = re.search(r"get_ports\s+\{?(\w+(?:\[\d+\])?)", line)
        if period and port and resolve(period.group(1)):
            periods[port.group(1)] = resolve(period.group(1))
    return periods


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                chains[fields[1]] = {"out": fields[2], "flops": fields[3:]}
    return chains


# placement

def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def hpwl(points):
    return max(point[0] for point in points) - min(point[0] for point in points) + \
        max(point[1] for point in points) - min(point[1] for point in points)


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Engine:
    def __init__(self, options):
        self.options = options
        self.record = {"note": ("Equivalence of the cut points rests on simulation: exhaustive where the two cones together "
                                f"read at most {options.exhaustive_inputs} sources, random otherwise. The final proof is the "
                                "sign-off's equivalence check.")}
        self.started = time.time()

    def step(self, message):
        log(f"[{time.time() - self.started:6.1f} s] {message}")

    # inputs

    def load(self):
        options = self.options
        for path in [options.base, options.new] + ([options.def_file] if options.def_file else []):
            if not os.path.exists(path):
                raise EcoError(f"missing input {path}")
        self.step(f"reading {options.base} and {options.new}")
        self.base_netlist = read_netlist(options.base, options.top)
        self.new_netlist = read_netlist(options.new, options.top)
        names = {instance.cell for netlist in (self.base_netlist, self.new_netlist) for instance in netlist.instances.values()}
        libraries = options.liberty or default_libraries(names)
        macro_libraries = options.macro_liberty if options.macro_liberty is not None else MACRO_LIBRARIES
        for path in libraries + macro_libraries:
            if not os.path.exists(path):
                raise EcoError(f"missing Liberty file {path}")
        self.step(f"reading {len(libraries)} cell libraries and {len(macro_libraries)} macro views")
        self.cells = {}
        read_liberty(libraries, self.cells)
        read_liberty(macro_libraries, self.cells, macro=True)
        self.record["inputs"] = {"base": options.base, "new": options.new, "def": options.def_file,
                                 "liberty": libraries, "macro_liberty": macro_libraries}
        bind_pins(self.base_netlist, self.cells)
        bind_pins(self.new_netlist, self.cells)
        self.base = Design(self.base_netlist, self.cells, options, "base")
        self.new = Design(self.new_netlist, self.cells, options, "new")
        self.base.compile()
        self.new.compile()
        for design in (self.base, self.new):
            if design.undriven:
                self.step(f"{design.role}: {len(design.undriven)} undriven inputs read as 0, for example {design.undriven[0]}")
        self.places, self.port_places = read_def(options.def_file) if options.def_file else ({}, {})
        self.step(f"base {len(self.base.logic)} logic cells, {len(self.base.registers)} registers; "
                  f"new {len(self.new.logic)} logic cells, {len(self.new.registers)} registers")

    # compare

    def compare(self):
        options = self.options
        self.held = dict(options.hold)
        sources = Sources(f"{options.seed}/compare", options.compare_vectors, self.held)
        base_points = self.base.point_values(self.base.simulate(sources), sources.mask)
        new_points = self.new.point_values(self.new.simulate(sources), sources.mask)
        self.new_registers = sorted(key for key in self.new.registers if key not in self.base.registers)
        prefix = options.spare_prefix
        self.removed_registers = sorted(key for key in self.base.registers if key not in self.new.registers and not key.startswith(prefix))
        self.differing = []
        self.differences = {}
        self.compare_sources = sources
        missing = []
        for key, value in new_points.items():
            if key.startswith("reg:") and key[4:] in self.new_registers:
                continue
            if key not in base_points:
                missing.append(key)
                continue
            if value != base_points[key]:
                self.differing.append({"point": key, "vectors": (value ^ base_points[key]).bit_count()})
                self.differences[key] = value ^ base_points[key]

        # A point that reads a new register differs, however rarely the random vectors show it.
        readers = self.new_register_readers()
        for key in new_points:
            if key in base_points and new_points[key] == base_points[key] and self.new.points[key]["net"] in readers:
                self.differing.append({"point": key, "vectors": 0, "reason": "reads a new register"})
        if missing:
            raise EcoError(f"{len(missing)} compare points of the new netlist are missing in the base, for example {missing[0]}")
        extra = [key for key in base_points if key not in new_points and not (key.startswith("reg:") and key[4:] in self.removed_registers)
                 and not key[4:].startswith(prefix)]
        self.record["compare"] = {"vectors": options.compare_vectors, "points": len(new_points), "differing": len(self.differing),
                                  "base_only_points": extra, "held": self.held, "ignored_outputs": options.ignore_outputs}
        self.record["differing_points"] = self.differing
        self.record["new_registers"] = self.new_registers
        self.record["removed_registers"] = self.removed_registers
        self.step(f"{len(new_points)} compare points on {options.compare_vectors} vectors: {len(self.differing)} differ, "
                  f"{len(self.new_registers)} new registers, {len(self.removed_registers)} removed")
        for item in self.differing[:40]:
            what = item.get("reason") or f"{item['vectors']} of {options.compare_vectors} vectors"
            self.step(f"  differs: {item['point']} ({what})")

    def new_register_readers(self):
        """nets of the new netlist in the combinational fan-out of a new register"""
        pending = []
        for key in self.new_registers:
            instance = self.new.instance(self.new.registers[key])
            pending += [net for pin, net in instance.pins.items() if instance.pins_direction[pin] == "output" and net]
        reached = set()
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for load, pin in self.new.loads.get(net, []):
                if load == "assign":
                    pending.append(self.new.netlist.assigns[pin][0])
                elif load != "port" and self.new.instance(load).kind == "logic":
                    instance = self.new.instance(load)
                    pending += [out for out_pin, out in instance.pins.items() if instance.pins_direction[out_pin] == "output" and out]
        return reached

    # patch pins on the base

    def patch_pins(self, point):
        design = self.base
        if point.startswith("reg:"):
            pin = (design.registers[point[4:]], "D")
        elif point.startswith("out:"):
            net = point[4:]
            driver = design.drivers.get(net)
            repeater = design.is_repeater(driver[0]) if driver and driver[0] not in ("port", "const", "assign") else None
            if repeater is None or repeater[2] or len(design.loads.get(net, [])) != 1:
                raise EcoError(f"output {net} is driven by {driver}, which has no input pin that carries only this output")
            pin = (driver[0], repeater[0])
        else:
            name, pin_name = point[4:].split("/", 1)
            pin = (name, pin_name)
        passed = []
        while True:
            net = design.instance(pin[0]).pins.get(pin[1])
            driver = design.drivers.get(net)
            if not driver or driver[0] in ("port", "const", "assign") or driver[0].startswith(self.options.spare_prefix):
                break
            repeater = design.is_repeater(driver[0])
            if repeater is None or repeater[2] or len(design.loads.get(net, [])) != 1:
                break
            passed.append(net)
            pin = (driver[0], repeater[0])
        return pin, passed

    # cut points

    def signatures(self):
        options = self.options
        sources = Sources(f"{options.seed}/signature", options.vectors)
        self.signature_mask = sources.mask
        self.key_mask = (1 << options.key_bits) - 1
        base_values = self.base.simulate(sources)
        new_values = self.new.simulate(sources)
        self.base_signature = {net: base_values[index] for net, index in self.base.net_ids.items()}
        self.new_signature = {net: new_values[index] for net, index in self.new.net_ids.items()}
        table = {}
        prefix = self.options.spare_prefix
        for net, driver in self.base.drivers.items():
            if driver[0] == "const" or net in self.base.clock_nets or net in self.excluded:
                continue
            if driver[0] not in ("port", "assign"):
                instance = self.base.instance(driver[0])
                if instance.kind == "gate" or driver[0].startswith(prefix):
                    continue
            table.setdefault(self.base_signature[net] & self.key_mask, []).append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (self.base.drivers[net][0] in ("port",), net))
        self.table = table
        self.local = self.local_signatures()
        self.readers = self.new_register_readers()

    def confirm(self, new_net, base_net, inverted):
        mask = self.signature_mask
        signature = self.new_signature[new_net]
        if signature != self.base_signature[base_net] ^ (mask if inverted else 0):
            return None
        if self.local and self.local[0].get(new_net) != self.local[1].get(base_net, 0) ^ (mask if inverted else 0):
            return None
        limit = self.options.exhaustive_inputs
        new_support = self.new.support(new_net, limit)
        base_support = self.base.support(base_net, limit)
        if new_support is not None and base_support is not None and len(new_support | base_support) <= limit:
            variables = sorted(new_support | base_support)
            full, masks = variable_masks(len(variables))
            assignment = dict(zip(variables, masks))
            new_value = self.new.cone_value(new_net, assignment, full)
            base_value = self.base.cone_value(base_net, assignment, full) ^ (full if inverted else 0)
            if new_value != base_value:
                return None
            return f"exhaustive over {len(variables)} sources"
        ones = signature.bit_count()
        if min(ones, self.options.vectors - ones) >= self.options.min_toggles:
            return f"random, {self.options.vectors} vectors" + (f" and {self.options.vectors} near the differing ones" if self.local else "")
        return None

    def find_cut(self, net):
        signature = self.new_signature.get(net)
        if signature is None:
            return None
        attempts = 0
        for inverted in (0, 1):
            key = (signature ^ (self.signature_mask if inverted else 0)) & self.key_mask
            for candidate in self.table.get(key, []):
                attempts += 1
                if attempts > self.options.max_candidates:
                    return None
                method = self.confirm(net, candidate, inverted)
                if method:
                    return candidate, inverted, method
        return None

    # walk

    def base_register_pin(self, key, polarity):
        name = self.base.registers[key]
        cell = self.base.cell(name)
        pins = [pin for pin in cell.outputs() if output_polarity(cell, pin, self.base.flop_polarity[name]) == polarity]
        if pins:
            return ("pin", name, pins[0]), 0
        return ("pin", name, cell.outputs()[0]), 1

    def source_node(self, net, source):
        network = self.network
        key, inverted = source
        kind, name = key.split(":", 1)
        if kind == "port":
            if name not in self.base.drivers or self.base.drivers[name] != ("port", name):
                raise EcoError(f"input port {name} of the new netlist is not a port of the base")
            node = network.leaf(("net", name))
        elif kind == "box":
            instance, pin = name.split("/", 1)
            if instance not in self.base.netlist.instances:
                raise EcoError(f"macro {instance} of the new netlist is not in the base")
            node = network.leaf(("pin", instance, pin))
        elif kind == "reg" and name in self.base.registers:
            polarity = 1 - inverted
            signal, flip = self.base_register_pin(name, polarity)
            node = network.leaf(signal)
            return network.negate(node) if flip else node
        elif kind == "reg":
            node = network.leaf(("state", name))
        else:
            raise EcoError(f"the patch reads {key} ({net}), a clock-gate output")
        return network.negate(node) if inverted else node

    def walk(self, net):
        memo = self.walk_memo
        if net in memo:
            return memo[net]
        network = self.network
        source = self.new.source_of(net)
        node = None
        if source is not None:
            node = self.source_node(net, source)
        elif net is None or net not in self.new.drivers:
            node = network.const(0)
        else:
            driver = self.new.drivers[net]
            if driver[0] == "const":
                node = network.const(driver[1])
            elif self.new.support(net, 0) == frozenset():
                node = network.const(self.new_signature[net] & 1)
        # A net that reads a new register has no equal in the base, however rarely the vectors show the difference.
        if node is None and net not in self.readers:
            cut = self.find_cut(net)
            if cut:
                base_net, inverted, method = cut
                self.cuts[net] = {"new_net": net, "base_net": base_net, "inverted": bool(inverted), "method": method}
                node = network.leaf(("net", base_net))
                node = network.negate(node) if inverted else node
        if node is None:
            driver = self.new.drivers[net]
            if driver[0] == "assign":
                node = self.walk(self.new.netlist.assigns[driver[1]][1])
            else:
                instance = self.new.instance(driver[0])
                if instance.kind != "logic":
                    raise EcoError(f"the walk reached {instance.name}, a {instance.kind}")
                if len(self.patch_cells) >= self.options.max_patch and instance.name not in self.patch_cells:
                    raise EcoError(f"the patch passed {self.options.max_patch} cells of the new netlist; the walk stopped at {net}")
                cell = self.new.cell(instance.name)
                self.patch_cells.setdefault(instance.name, {"instance": instance.name, "cell": instance.cell, "outputs": []})
                self.patch_cells[instance.name]["outputs"].append(driver[1])
                inputs = {pin: self.walk(instance.pins.get(pin)) for pin in cell.inputs()}
                node = gate_node(network, cell, driver[1], inputs)
        memo[net] = node
        return node

    def fan_in(self, net, depth, limit, design=None):
        """nets in the combinational fan-in of a net, of the new netlist unless another is given, with their depth"""
        design = design or self.new
        found = {net: 0}
        queue = [net]
        for current in queue:
            if len(found) >= limit or found[current] >= depth or design.source_of(current) is not None:
                continue
            driver = design.drivers.get(current)
            if not driver or driver[0] in ("port", "const"):
                continue
            if driver[0] == "assign":
                inputs = [design.netlist.assigns[driver[1]][1]]
            else:
                instance = design.instance(driver[0])
                if instance.kind != "logic":
                    continue
                inputs = [value for pin, value in instance.pins.items() if instance.pins_direction[pin] != "output" and value]
            for value in inputs:
                if value not in found:
                    found[value] = found[current] + 1
                    queue.append(value)
        return found

    def local_signatures(self):
        """signatures on vectors near those where the netlists differ"""
        indices = []
        for item in self.differing:
            difference = self.differences.get(item["point"], 0)
            found = 0
            while difference and found < 64:
                lowest = difference & -difference
                indices.append(lowest.bit_length() - 1)
                difference ^= lowest
                found += 1
        if not indices:
            return None
        sources = LocalSources(f"{self.options.seed}/local", self.options.vectors, self.compare_sources, indices[:512], dict(self.options.hold))
        base_values = self.base.simulate(sources)
        new_values = self.new.simulate(sources)
        return ({net: new_values[index] for net, index in self.new.net_ids.items()},
                {net: base_values[index] for net, index in self.base.net_ids.items()})

    def rectify(self):
        """roots that equal the base's own net combined with one or two signals of the new netlist"""
        mask = self.signature_mask
        toggles = self.options.min_toggles
        width = self.options.vectors
        usable = []
        for index, root in enumerate(self.roots):
            new_net = self.new.points[root["point"]]["net"]
            base_net = self.base.instance(root["pin"][0]).pins.get(root["pin"][1]) if root["pin"][0] != "port" else None
            if new_net in self.new_signature and base_net in self.base_signature and base_net not in self.excluded:
                usable.append((index, root, new_net, base_net))
        sets = [(self.new_signature, self.base_signature)] + ([self.local] if self.local else [])
        matches = {}
        for index, root, new_net, base_net in usable:
            pairs = [(new_set[new_net], base_set[base_net]) for new_set, base_set in sets]
            if sum((new_value ^ base_value).bit_count() for new_value, base_value in pairs) < toggles:
                continue
            for net, depth in self.fan_in(new_net, 8, 400).items():
                signals = [new_set.get(net) for new_set, base_set in sets]
                if None in signals or signals[0] in (pairs[0][0], pairs[0][0] ^ mask):
                    continue
                ones = sum(signal.bit_count() for signal in signals)
                if min(ones, width * len(sets) - ones) < toggles:
                    continue
                for inverted in (0, 1):
                    for operation in ("and", "or", "xor"):
                        holds = True
                        for (new_value, base_value), signal in zip(pairs, signals):
                            value = signal ^ (mask if inverted else 0)
                            result = {"and": base_value & value, "or": base_value | value, "xor": base_value ^ value}[operation]
                            if result != new_value:
                                holds = False
                                break
                        if holds:
                            matches.setdefault(index, []).append((net, inverted, operation, depth))
        # two signals where one is not enough
        pair_matches = {}
        for index, root, new_net, base_net in usable:
            if index in matches:
                continue
            pairs = [(new_set[new_net], base_set[base_net]) for new_set, base_set in sets]
            if sum((new_value ^ base_value).bit_count() for new_value, base_value in pairs) < toggles:
                continue
            nets = [(net, depth) for net, depth in self.fan_in(new_net, 4, 60).items()
                    if net != new_net and all(net in new_set for new_set, base_set in sets)]
            for (first, first_depth), (second, second_depth) in itertools.combinations(nets, 2):
                for first_inverted, second_inverted, inverted in itertools.product((0, 1), repeat=3):
                    for operation in ("and", "or", "xor"):
                        holds = True
                        for (new_value, base_value), (new_set, base_set) in zip(pairs, sets):
                            value = (new_set[first] ^ (mask if first_inverted else 0)) & (new_set[second] ^ (mask if second_inverted else 0))
                            value ^= mask if inverted else 0
                            result = {"and": base_value & value, "or": base_value | value, "xor": base_value ^ value}[operation]
                            if result != new_value:
                                holds = False
                                break
                        if holds:
                            pair_matches.setdefault(index, []).append(
                                (first_depth + second_depth, first, first_inverted, second, second_inverted, inverted, operation))
        popularity = {}
        for candidates in matches.values():
            for net in {candidate[0] for candidate in candidates}:
                popularity[net] = popularity.get(net, 0) + 1
        method = f"random, {width} vectors" + (f" and {width} near the differing ones" if len(sets) > 1 else "")
        for index, candidates in matches.items():
            net, inverted, operation, depth = min(candidates, key=lambda item: (-popularity[item[0]], item[3], item[2], item[0]))
            root = self.roots[index]
            root["rectified"] = {"base_net": self.base.instance(root["pin"][0]).pins.get(root["pin"][1]),
                                 "signals": [[net, bool(inverted)]], "operation": operation, "method": method}
        for index, candidates in pair_matches.items():
            depth, first, first_inverted, second, second_inverted, inverted, operation = min(candidates)
            root = self.roots[index]
            root["rectified"] = {"base_net": self.base.instance(root["pin"][0]).pins.get(root["pin"][1]),
                                 "signals": [[first, bool(first_inverted)], [second, bool(second_inverted)]],
                                 "combined_inverted": bool(inverted), "operation": operation, "method": method}
        matches.update(pair_matches)
        if matches:
            self.step(f"{len(matches)} of {len(self.roots)} roots are their base net combined with one or two signals of the new netlist")

    def hunt(self, new_net, base_net, wanted):
        """vector sets on which a root's new and base nets differ often: random batches until some differ, then
        vectors near those"""
        options = self.options
        found = []
        for batch in range(options.hunt_batches):
            sources = Sources(f"{options.seed}/hunt/{new_net}/{batch}", options.compare_vectors, self.held)
            new_values = self.new.simulate(sources)
            base_values = self.base.simulate(sources)
            difference = new_values[self.new.net_ids[new_net]] ^ base_values[self.base.net_ids[base_net]]
            indices = []
            while difference and len(indices) < wanted:
                lowest = difference & -difference
                indices.append(lowest.bit_length() - 1)
                difference ^= lowest
            if indices:
                found.append((sources, indices))
            if sum(len(indices) for _, indices in found) >= wanted:
                break
        sets = []
        for number, (sources, indices) in enumerate(found):
            local = LocalSources(f"{options.seed}/hunt/{new_net}/local{number}", options.vectors, sources, indices, dict(self.held))
            new_values = self.new.simulate(local)
            base_values = self.base.simulate(local)
            sets.append(({net: new_values[index] for net, index in self.new.net_ids.items()},
                         {net: base_values[index] for net, index in self.base.net_ids.items()}))
        return sets, sum(len(indices) for _, indices in found)

    def rectify_support(self):
        """roots that equal the base's own net combined with a small function of base nets and new registers,
        its support found greedily on simulation vectors where the two nets differ"""
        options = self.options
        width = options.vectors
        mask = self.signature_mask
        new_state_nets = {}
        for key in self.new_registers:
            instance = self.new.instance(self.new.registers[key])
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output" and net:
                    new_state_nets[net] = key
            new_state_nets.setdefault(instance.pins.get("D"), key)
        for root in self.roots:
            if root["pin"][0] == "port":
                continue
            new_net = self.new.points[root["point"]]["net"]
            base_net = self.base.instance(root["pin"][0]).pins.get(root["pin"][1])
            if new_net not in self.new_signature or base_net not in self.base_signature or base_net in self.excluded:
                continue
            if root.get("rectified") and len(root["rectified"]["signals"]) == 1:
                continue
            sets = [(self.new_signature, self.base_signature)] + ([self.local] if self.local else [])
            hunted, differing = self.hunt(new_net, base_net, options.hunt_vectors)
            sets += hunted

            def joined(values):
                total = 0
                for number, value in enumerate(values):
                    total |= (value & mask) << (number * width)
                return total
            new_value = joined([new_set[new_net] for new_set, _ in sets])
            base_value = joined([base_set[base_net] for _, base_set in sets])
            everything = (1 << (width * len(sets))) - 1
            candidates = {}
            for net, depth in self.fan_in(base_net, options.support_depth, options.support_limit, self.base).items():
                if net == base_net or net in self.excluded or net in self.base.clock_nets or net.startswith("1'b"):
                    continue
                if any(net not in base_set for _, base_set in sets):
                    continue
                candidates[("net", net)] = (joined([base_set[net] for _, base_set in sets]), depth)
            # the new registers' outputs and data inputs, which the patch builds anyway
            for net in new_state_nets:
                if net and all(net in new_set for new_set, _ in sets):
                    candidates[("new", net)] = (joined([new_set[net] for new_set, _ in sets]), 0)
            # a value seen on every vector, or equal to another candidate's, adds nothing
            unique = {}
            for key, (value, depth) in sorted(candidates.items(), key=lambda item: (item[1][1], item[0])):
                if value in (0, everything) or value in unique or (value ^ everything) in unique:
                    continue
                unique[value] = key
            candidates = {key: value for value, key in unique.items()}
            best = None
            for operation in ("or", "and", "xor"):
                if operation == "or":
                    if base_value & ~new_value & everything:
                        continue
                    care, target = ~base_value & everything, new_value
                elif operation == "and":
                    if new_value & ~base_value & everything:
                        continue
                    care, target = base_value, new_value
                else:
                    care, target = everything, new_value ^ base_value
                chosen = self.greedy_support(candidates, care, target, options.support_size)
                if chosen is None:
                    continue
                if best is None or len(chosen) < len(best[1]):
                    best = (operation, chosen, care, target)
            if best is None:
                self.step(f"  {root['point']}: no support of at most {options.support_size} signals among {len(candidates)} "
                          f"candidates, {differing} differing vectors hunted")
                continue
            operation, chosen, care, target = best
            table, seen = 0, 0
            for index in range(1 << len(chosen)):
                rows = care
                for position, key in enumerate(chosen):
                    rows &= candidates[key] if (index >> position) & 1 else ~candidates[key]
                if rows:
                    seen += 1
                    if rows & target:
                        table |= 1 << index
            root["support"] = {"base_net": base_net, "operation": operation,
                               "signals": [[kind, net] for kind, net in chosen], "table": table,
                               "patterns_seen": seen, "patterns": 1 << len(chosen), "hunted_vectors": differing,
                               "method": f"random, {len(sets)} sets of {width} vectors, {differing} vectors found where the nets differ"}
            self.step(f"  {root['point']}: base net {operation} a function of {len(chosen)} signals "
                      f"({', '.join(net for _, net in chosen)}), {seen} of {1 << len(chosen)} patterns seen, "
                      f"{differing} differing vectors hunted")

    def greedy_support(self, candidates, care, target, size):
        """the fewest candidates, picked greedily, on whose values the target is a function over the care set"""
        def conflicts(classes):
            total = 0
            for rows in classes:
                ones = (rows & target).bit_count()
                total += min(ones, rows.bit_count() - ones)
            return total
        classes = [care]
        chosen = []
        remaining = conflicts(classes)
        while remaining:
            if len(chosen) >= size:
                return None
            trial = None
            for key, value in candidates.items():
                if key in chosen:
                    continue
                split = [part for rows in classes for part in (rows & value, rows & ~value) if part]
                count = conflicts(split)
                if trial is None or count < trial[0]:
                    trial = (count, key, split)
            if trial is None or trial[0] >= remaining:
                return None
            remaining, key, classes = trial
            chosen.append(key)
        # drop what the rest already decides
        for key in list(chosen):
            rest = [other for other in chosen if other != key]
            classes = [care]
            for other in rest:
                classes = [part for rows in classes for part in (rows & candidates[other], rows & ~candidates[other]) if part]
            if conflicts(classes) == 0:
                chosen = rest
        return chosen

    def root_node(self, root, form):
        if form == "walk":
            return self.walk(self.new.points[root["point"]]["net"])
        if form == "support":
            support = root["support"]
            old = self.network.leaf(("net", support["base_net"]))
            variables = [self.network.leaf(("net", net)) if kind == "net" else self.walk(net) for kind, net in support["signals"]]
            signal = decompose(self.network, support["table"], variables)
            operation = {"and": self.network.conj, "or": self.network.disj, "xor": self.network.exclusive}[support["operation"]]
            return operation(old, signal)
        rectified = root["rectified"]
        old = self.network.leaf(("net", rectified["base_net"]))
        signal = self.network.const(1)
        for net, inverted in rectified["signals"]:
            node = self.walk(net)
            signal = self.network.conj(signal, self.network.negate(node) if inverted else node)
        signal = self.network.negate(signal) if rectified.get("combined_inverted") else signal
        operation = {"and": self.network.conj, "or": self.network.disj, "xor": self.network.exclusive}[rectified["operation"]]
        return operation(old, signal)

    def build_patch(self):
        self.excluded = set()
        self.roots = []
        for item in self.differing:
            pin, passed = self.patch_pins(item["point"])
            self.excluded.update(passed)
            self.roots.append({"point": item["point"], "pin": pin, "passed": passed})
        self.signatures()
        self.network = Network()
        self.walk_memo = {}
        self.cuts = {}
        self.patch_cells = {}
        # the compare value of a register is the data it takes, so every root is a D pin's value
        self.rectify()
        self.rectify_support()
        for root in self.roots:
            # the rectified form is taken where it maps onto fewer spare gates than the plain walk
            trials = []
            for form in (["rectified"] if root.get("rectified") else []) + (["support"] if root.get("support") else []) + ["walk"]:
                saved = (dict(self.walk_memo), copy.deepcopy(self.patch_cells), dict(self.cuts),
                         list(self.network.nodes), dict(self.network.index))
                node = self.root_node(root, form)
                weights = {kind: 1.0 for kind in COVER_TYPES}
                trials.append((len(cover(self.network, [node], weights)[0]), form, node,
                               (self.walk_memo, self.patch_cells, self.cuts, self.network.nodes, self.network.index)))
                self.walk_memo, self.patch_cells, self.cuts, self.network.nodes, self.network.index = saved
            cost, form, node, state = min(trials, key=lambda trial: (trial[0], ["rectified", "support", "walk"].index(trial[1])))
            self.walk_memo, self.patch_cells, self.cuts, self.network.nodes, self.network.index = state
            root["node"] = node
            root["form"] = form
        self.flops = []
        for key in self.new_registers:
            name = self.new.registers[key]
            self.flops.append({"key": key, "node": self.walk(self.new.instance(name).pins.get("D")), "new_instance": name})
        self.record["patch_before_mapping"] = sorted(self.patch_cells.values(), key=lambda item: item["instance"])
        self.record["cut_nets"] = sorted(self.cuts.values(), key=lambda item: item["new_net"])
        methods = {}
        for cut in self.cuts.values():
            methods[cut["method"]] = methods.get(cut["method"], 0) + 1
        self.step(f"patch: {len(self.patch_cells)} cells of the new netlist, {len(self.cuts)} cut nets "
                  f"({', '.join(f'{count} {method}' for method, count in sorted(methods.items()))})")

    # mapping

    def map_patch(self):
        self.spares, self.ties = find_spares(self.base, self.options.spare_prefix)
        free = {}
        for spare in self.spares.values():
            if spare["free"]:
                free[spare["type"]] = free.get(spare["type"], 0) + 1
        self.free_counts = free
        used_flops = len(self.flops)
        if used_flops > free.get("FLOP", 0):
            raise EcoError(f"{used_flops} new registers but {free.get('FLOP', 0)} free spare flip-flops")
        flop_cell = next((self.cells[spare["cell"]] for spare in self.spares.values() if spare["type"] == "FLOP" and spare["free"]), None)
        self.spare_flop_pins = {}
        if flop_cell is not None:
            polarity = function_value(parse_function(flop_cell.flop["next_state"]), {**{pin: 0 for pin in flop_cell.inputs()}, "D": 1})
            for pin in flop_cell.outputs():
                self.spare_flop_pins.setdefault(output_polarity(flop_cell, pin, polarity), pin)
        network = self.network
        roots = [root["node"] for root in self.roots] + [flop["node"] for flop in self.flops]
        # a state leaf is the complement of the spare's QN when the flop has no Q
        substituted = Network()
        translation = {}

        def translate(node):
            if node in translation:
                return translation[node]
            kind = network.nodes[node]
            if kind[0] == "leaf" and kind[1][0] == "state":
                key = kind[1][1]
                if 1 in self.spare_flop_pins:
                    result = substituted.leaf(("spare", key, self.spare_flop_pins[1]))
                else:
                    result = substituted.negate(substituted.leaf(("spare", key, self.spare_flop_pins[0])))
            elif kind[0] in ("leaf", "const"):
                result = substituted.make(kind)
            elif kind[0] == "not":
                result = substituted.negate(translate(kind[1]))
            elif kind[0] == "and":
                result = substituted.conj(translate(kind[1]), translate(kind[2]))
            elif kind[0] == "or":
                result = substituted.disj(translate(kind[1]), translate(kind[2]))
            elif kind[0] == "xor":
                result = substituted.exclusive(translate(kind[1]), translate(kind[2]))
            else:
                result = substituted.mux(translate(kind[1]), translate(kind[2]), translate(kind[3]))
            translation[node] = result
            return result
        roots = [translate(node) for node in roots]
        weights = {kind: 1.0 for kind in COVER_TYPES}
        weights["INV"] = 0.9
        attempts = []
        for attempt in range(12):
            gates, signals = cover(substituted, roots, weights)
            need = {}
            for gate in gates:
                need[gate["type"]] = need.get(gate["type"], 0) + 1
            if any(signal == ("const", 1) for signal in signals) or any(("const", 1) in gate["inputs"] for gate in gates):
                need["INV"] = need.get("INV", 0) + 1
            short = {kind: (count, free.get(kind, 0)) for kind, count in need.items() if count > free.get(kind, 0)}
            attempts.append({"weights": dict(weights), "gates": need, "short": {kind: f"{count} needed, {have} free" for kind, (count, have) in short.items()}})
            if not short:
                break
            for kind in short:
                self.step(f"not enough spare {kind}: {short[kind][0]} needed, {short[kind][1]} free; trying another cover")
                weights[kind] += 4.0
        else:
            raise EcoError(f"no cover fits the free spares: {attempts[-1]['short']}")
        self.record["cover_attempts"] = attempts
        # constant one from a tie-low through an inverter
        if ("const", 1) in signals or any(("const", 1) in gate["inputs"] for gate in gates):
            gates.append({"id": len(gates), "type": "INV", "inputs": [("const", 0)]})
            one = ("gate", len(gates) - 1)
            for gate in gates:
                gate["inputs"] = [one if signal == ("const", 1) else signal for signal in gate["inputs"]]
            signals = [one if signal == ("const", 1) else signal for signal in signals]
        self.gates = gates
        for root, signal in zip(self.roots, signals[:len(self.roots)]):
            root["signal"] = signal
        for flop, signal in zip(self.flops, signals[len(self.roots):]):
            flop["signal"] = signal
        counts = {}
        for gate in gates:
            counts[gate["type"]] = counts.get(gate["type"], 0) + 1
        self.step(f"mapped: {len(gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}), "
                  f"{len(self.flops)} spare flip-flops")

    # locations

    def place_of_instance(self, name):
        if name in self.places:
            return self.places[name]
        return None

    def signal_place(self, signal):
        if signal[0] == "net":
            return self.net_place(signal[1])
        if signal[0] == "pin":
            return self.place_of_instance(signal[1])
        return None

    def net_place(self, net):
        driver = self.base.drivers.get(net)
        if driver is None or driver[0] == "const":
            return None
        if driver[0] == "port":
            return self.port_places.get(net)
        if driver[0] == "assign":
            return self.net_place(self.base.netlist.assigns[driver[1]][1])
        if self.base.instance(driver[0]).kind == "box":
            return mean([self.place_of_instance(load) for load, pin in self.base.loads.get(net, []) if load not in ("port", "assign")
                         and self.base.instance(load).kind != "box"]) or self.place_of_instance(driver[0])
        return self.place_of_instance(driver[0])

    def pin_place(self, instance, pin):
        if instance == "port":
            return self.port_places.get(pin)
        if self.base.instance(instance).kind == "box":
            return self.net_place(self.base.instance(instance).pins.get(pin)) or self.place_of_instance(instance)
        return self.place_of_instance(instance)

    def excluded_nets(self):
        """clock, scan-enable, scan and tie nets, which give a patch cell no location"""
        excluded = set(self.base.clock_nets) | set(self.ties)
        excluded.update(name for name, _ in self.options.hold)
        for net, loads in self.base.loads.items():
            pins = [pin for load, pin in loads if load not in ("port", "assign")]
            if pins and all(pin in ("SE", "SI") for pin in pins):
                excluded.add(net)
        return excluded

    def net_points(self, net):
        points = [self.net_place(net)]
        for load, pin in self.base.loads.get(net, []):
            if load == "assign":
                continue
            points.append(self.pin_place(load, pin))
        return [point for point in points if point is not None]

    def copies(self, net):
        """the net and every net that carries the same value through non-inverting repeaters"""
        memo = self.copies_memo
        if net in memo:
            return memo[net]
        root = net
        seen = {root}
        while True:
            driver = self.base.drivers.get(root)
            if driver is None or driver[0] in ("port", "const", "assign"):
                break
            repeater = self.base.is_repeater(driver[0])
            if not repeater or repeater[2]:
                break
            upstream = self.base.instance(driver[0]).pins.get(repeater[0])
            if upstream is None or upstream in self.excluded or upstream in seen:
                break
            seen.add(upstream)
            root = upstream
        result = [root]
        pending = [root]
        while pending:
            current = pending.pop()
            for load, pin in self.base.loads.get(current, []):
                if load in ("port", "assign") or load.startswith(self.options.spare_prefix):
                    continue
                repeater = self.base.is_repeater(load)
                if repeater and not repeater[2] and pin == repeater[0]:
                    output = self.base.instance(load).pins.get(repeater[1])
                    if output and output not in result and output not in self.excluded:
                        result.append(output)
                        pending.append(output)
        for other in result:
            memo[other] = result
        return result

    def nearest_copy(self, net, place):
        if self.options.copies == "none":
            return net
        copies = self.copies(net)
        # On B0 a copy behind the timing ECO's hold buffers closed a loop through the patch, so there only the
        # copies of an input port's net are taken.
        if self.options.copies == "ports" and (self.base.drivers.get(copies[0]) or ("",))[0] != "port":
            # A net that an input port feeds through a few gates lies on a tight port path, and a patch load on
            # a weak gate there costs tens of ps, so such a net is tapped behind the strongest repeater after it.
            if not self.port_fed(net):
                return net
            downstream = [net]
            for other in copies[copies.index(net) + 1:]:
                driver = self.base.drivers.get(other)
                if driver and self.base.instance(driver[0]).pins.get(self.base.is_repeater(driver[0])[0]) in downstream:
                    downstream.append(other)
            if place is not None:
                near = [other for other in downstream
                        if min([manhattan(point, place) for point in self.net_points(other)] or [1e9]) <= self.options.tap_reach]
                downstream = near or [net]
            return max(downstream, key=lambda other: (self.tap_strength(other), other == net))
        if len(copies) == 1 or place is None:
            return net
        return min(copies, key=lambda other: (min([manhattan(point, place) for point in self.net_points(other)] or [1e9]), other != net))

    def tap_strength(self, net):
        driver = self.base.drivers.get(net)
        if not driver or driver[0] in ("port", "const", "assign"):
            return 0
        return drive_strength(self.base.instance(driver[0]).cell)

    def port_fed(self, net, depth=6):
        """whether a data input port reaches the net through at most depth cells of logic"""
        memo = self.port_fed_memo
        if (net, depth) in memo:
            return memo[(net, depth)]
        memo[(net, depth)] = False
        driver = self.base.drivers.get(net)
        result = False
        if driver is None or driver[0] == "const" or net in self.excluded:
            result = False
        elif driver[0] == "port":
            result = len(self.base.loads.get(net, [])) <= self.options.critical_fanout
        elif driver[0] == "assign":
            result = self.port_fed(self.base.netlist.assigns[driver[1]][1], depth)
        elif depth > 0:
            instance = self.base.instance(driver[0])
            if instance.kind == "logic":
                result = any(self.port_fed(other, depth - 1) for pin, other in instance.pins.items()
                             if other is not None and instance.pins_direction[pin] != "output")
        memo[(net, depth)] = result
        return result

    def module_registers(self, key):
        if "." not in key:
            return []
        prefix = key.rsplit(".", 1)[0] + "."
        prefix_spare = self.options.spare_prefix
        return [self.places[name] for other, name in self.base.registers.items()
                if other.startswith(prefix) and not name.startswith(prefix_spare) and name in self.places]

    def place(self):
        self.excluded = self.excluded_nets()
        self.port_fed_memo = {}
        self.copies_memo = {}
        critical_weight = self.options.critical_weight
        items = []
        for gate in self.gates:
            items.append({"item": ("gate", gate["id"]), "type": gate["type"], "anchors": [], "links": [], "critical": False})
        for flop in self.flops:
            items.append({"item": ("flop", flop["key"]), "type": "FLOP", "anchors": [], "links": [], "critical": False})
        by_item = {item["item"]: item for item in items}

        def item_of(signal):
            if signal[0] == "gate":
                return ("gate", signal[1])
            if signal[0] == "spare":
                return ("flop", signal[1])
            return None

        # A base net anchors its patch load at its driver, or at the nearest of its pins when it is a wide net
        # (resets and other trees), where a new load joins the tree without a long branch.
        def connect(item, signal):
            other = item_of(signal)
            if other is not None:
                if other != item["item"]:
                    item["links"].append(other)
                    by_item[other]["links"].append(item["item"])
                return
            if signal[0] == "net":
                net = signal[1]
                if net in self.excluded:
                    return
                critical = self.port_fed(net)
                weight = critical_weight if critical else 1.0
                item["critical"] = item["critical"] or critical
                copies = self.copies(net)
                if len(copies) > 1:
                    points = [point for other in copies for point in ([self.net_place(other)] if len(self.base.loads.get(other, [])) >
                              self.options.critical_fanout else self.net_points(other)) if point is not None]
                    if points:
                        item["anchors"].append(("nearest", points, weight))
                    return
                if len(self.base.loads.get(net, [])) > self.options.critical_fanout:
                    points = self.net_points(net)
                    if points:
                        item["anchors"].append(("nearest", points, weight))
                    return
                place = self.net_place(net)
            else:
                place = self.signal_place(signal)
                weight = 1.0
            if place is not None:
                item["anchors"].append(("fixed", place, weight))
        for gate in self.gates:
            for signal in gate["inputs"]:
                connect(by_item[("gate", gate["id"])], signal)
        for root in self.roots:
            other = item_of(root["signal"])
            place = self.pin_place(*root["pin"])
            if other is not None and place is not None:
                by_item[other]["anchors"].append(("fixed", place, 1.0))
        for flop in self.flops:
            connect(by_item[("flop", flop["key"])], flop["signal"])

        # the period of the fastest register that a cell feeds orders the assignment, so that a cone of the core
        # clock gets the spares near its pins before a cone of a slower clock
        periods = clock_periods(self.options.sdc) if self.options.sdc and os.path.exists(self.options.sdc) else {}
        new_clocks = self.new.register_clocks()
        base_clocks = self.base.register_clocks()
        feeds = {item["item"]: [] for item in items}
        for gate in self.gates:
            for signal in gate["inputs"]:
                if item_of(signal) is not None:
                    feeds[item_of(signal)].append(("item", ("gate", gate["id"])))
        for flop in self.flops:
            if item_of(flop["signal"]) is not None:
                feeds[item_of(flop["signal"])].append(("period", periods.get(new_clocks[flop["key"]]["source"])))
        for root in self.roots:
            key = self.base.register_keys.get(root["pin"][0])
            if item_of(root["signal"]) is not None and key is not None:
                feeds[item_of(root["signal"])].append(("period", periods.get(base_clocks[key]["source"])))
        for item in items:
            found, pending, seen = [], [item["item"]], set()
            while pending:
                current = pending.pop()
                for kind, value in feeds[current]:
                    if kind == "period" and value:
                        found.append(value)
                    elif kind == "item" and value not in seen:
                        seen.add(value)
                        pending.append(value)
            item["period"] = min(found) if found else None
        slowest = max([item["period"] for item in items if item["period"]] or [0.0]) + 1.0

        everything = mean([anchor[1] for item in items for anchor in item["anchors"] if anchor[0] == "fixed"]) or (0.0, 0.0)
        positions = {item["item"]: everything for item in items}
        fixed = {}

        def anchor_point(anchor, position):
            if anchor[0] == "fixed":
                return anchor[1]
            return min(anchor[1], key=lambda point: manhattan(point, position))

        def target(item):
            position = positions[item["item"]]
            total, x, y = 0.0, 0.0, 0.0
            for anchor in item["anchors"]:
                point = anchor_point(anchor, position)
                total += anchor[2]
                x += anchor[2] * point[0]
                y += anchor[2] * point[1]
            for link in item["links"]:
                point = fixed.get(link, positions[link])
                total += 1.0
                x += point[0]
                y += point[1]
            return (x / total, y / total) if total else position

        def settle(limit=400):
            for sweep in range(limit):
                moved = 0.0
                for item in items:
                    if item["item"] in fixed:
                        continue
                    new = target(item)
                    moved = max(moved, manhattan(new, positions[item["item"]]))
                    positions[item["item"]] = new
                if moved < 0.05:
                    return sweep + 1
            return limit

        sweeps = settle()
        free = {}
        for spare in self.spares.values():
            if spare["free"] and self.place_of_instance(spare["name"]) is not None:
                free.setdefault(spare["type"], []).append(spare["name"])
        assignment = {}
        taken = set()
        targets = {}

        # new registers first, on the free flop beside the registers of their own module
        flop_items = [item for item in items if item["type"] == "FLOP"]
        if len(flop_items) > len(free.get("FLOP", [])):
            raise EcoError(f"{len(flop_items)} new registers but {len(free.get('FLOP', []))} placed free spare flip-flops")
        pairs = []
        for item in flop_items:
            module = self.module_registers(item["item"][1])
            item["module_registers"] = len(module)
            for name in free.get("FLOP", []):
                place = self.places[name]
                beside = min((manhattan(place, point) for point in module), default=0.0)
                pairs.append((beside + 0.5 * manhattan(place, positions[item["item"]]), item["item"], name))
        pairs.sort()
        for score, key, name in pairs:
            if key in assignment or name in taken:
                continue
            assignment[key] = name
            taken.add(name)
            targets[key] = positions[key]
            fixed[key] = self.places[name]

        # then the gates, the most anchored first, each on the nearest free spare of its type
        pending = [item for item in items if item["item"] not in assignment]
        while pending:
            settle()

            def anchoring(item):
                strength = sum(anchor[2] for anchor in item["anchors"]) + sum(1.0 for link in item["links"] if link in fixed)
                return (-(item["period"] or slowest), strength, item["critical"], -len(item["links"]))
            item = max(pending, key=anchoring)
            position = positions[item["item"]]
            choices = [name for name in free.get(item["type"], []) if name not in taken]
            if not choices:
                raise EcoError(f"no placed free spare {item['type']} left for {item['item']}")
            name = min(choices, key=lambda name: (manhattan(self.places[name], position), name))
            assignment[item["item"]] = name
            taken.add(name)
            targets[item["item"]] = position
            fixed[item["item"]] = self.places[name]
            pending.remove(item)

        # swaps and moves to a free spare that shorten the weighted star length of the patch
        def local_cost(names):
            cost = 0.0
            for key in names:
                item = by_item[key]
                place = fixed[key]
                for anchor in item["anchors"]:
                    cost += anchor[2] * manhattan(place, anchor_point(anchor, place))
                for link in item["links"]:
                    cost += manhattan(place, fixed[link])
            return cost
        gate_items = [item for item in items if item["type"] != "FLOP"]
        for _ in range(10):
            improved = False
            for first, second in itertools.combinations(gate_items, 2):
                if first["type"] != second["type"]:
                    continue
                one, other = first["item"], second["item"]
                affected = {one, other} | set(first["links"]) | set(second["links"])
                before = local_cost(affected)
                fixed[one], fixed[other] = fixed[other], fixed[one]
                if local_cost(affected) < before - 1e-6:
                    assignment[one], assignment[other] = assignment[other], assignment[one]
                    improved = True
                else:
                    fixed[one], fixed[other] = fixed[other], fixed[one]
            for item in gate_items:
                key = item["item"]
                affected = {key} | set(item["links"])
                for name in free.get(item["type"], []):
                    if name in taken:
                        continue
                    before = local_cost(affected)
                    current = fixed[key]
                    fixed[key] = self.places[name]
                    if local_cost(affected) < before - 1e-6:
                        taken.discard(assignment[key])
                        taken.add(name)
                        assignment[key] = name
                        improved = True
                    else:
                        fixed[key] = current
            if not improved:
                break

        self.assignment = assignment
        for item in items:
            key = item["item"]
            # the reported target is the weighted mean of the final pins and neighbours
            total, x, y = 0.0, 0.0, 0.0
            for anchor in item["anchors"]:
                point = anchor_point(anchor, fixed[key])
                total, x, y = total + anchor[2], x + anchor[2] * point[0], y + anchor[2] * point[1]
            for link in item["links"]:
                total, x, y = total + 1.0, x + fixed[link][0], y + fixed[link][1]
            targets[key] = (x / total, y / total) if total else fixed[key]
            item["spare"] = assignment[key]
            item["distance"] = manhattan(self.places[assignment[key]], targets[key])
        self.targets = targets
        self.placed_items = items
        self.record["placement"] = {"settle_sweeps": sweeps, "critical_cells": sum(1 for item in items if item["critical"]),
                                    "star_length_um": round(local_cost(list(fixed)) / 2, 1),
                                    "cells": [{"item": list(item["item"]), "spare": item["spare"], "critical": item["critical"], "period": item["period"],
                                               "anchors": [[anchor[0], [round(value, 1) for value in anchor_point(anchor, fixed[item["item"]])],
                                                            anchor[2]] for anchor in item["anchors"]],
                                               "links": [list(link) for link in item["links"]]} for item in items]}
        distances = [item["distance"] for item in items]
        if distances:
            self.step(f"clock periods {periods or 'not read'}")
            self.step(f"placed {len(items)} cells on spares: distance to the mean of their pins {min(distances):.1f} to "
                      f"{max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um, "
                      f"{self.record['placement']['critical_cells']} on port-fed nets")

    # clock and scan of new registers

    def clock_and_scan(self):
        new_clocks = self.new.register_clocks()
        base_clocks = self.base.register_clocks()
        self.base_scan = scan_chains(self.base)
        chains = self.base_scan["chains"]
        lengths = {port: len(chain["flops"]) for port, chain in chains.items()}
        check = {}
        if self.options.chains and os.path.exists(self.options.chains):
            listed = read_chain_list(self.options.chains)
            for port, chain in listed.items():
                traced = chains.get(port)
                if traced is None:
                    check[port] = "listed but not traced in the netlist"
                elif len(traced["flops"]) != len(chain["flops"]):
                    check[port] = f"listed {len(chain['flops'])} flops, traced {len(traced['flops'])}"
            self.record["scan_list_check"] = check or "the chain list agrees with the netlist"
        elif self.options.chains:
            raise EcoError(f"missing chain list {self.options.chains}")
        added = {}
        taken = set()
        for flop in self.flops:
            key = flop["key"]
            spare = self.assignment[("flop", key)]
            place = self.places[spare]
            clock = new_clocks[key]
            if clock["source"] is None:
                raise EcoError(f"new register {key} has no traceable clock in the new netlist")
            domain = clock["gates"][0] if clock["gates"] else clock["source"]
            siblings = [other for other, trace in new_clocks.items() if other != key and other in self.base.registers
                        and (trace["gates"][0] if trace["gates"] else trace["source"]) == domain]
            if not siblings:
                raise EcoError(f"new register {key}: no register of the base shares its clock ({domain})")
            siblings.sort(key=lambda other: (manhattan(self.places.get(self.base.registers[other], (1e9, 1e9)), place), other))
            nearest = self.base.registers[siblings[0]]
            clock_pin, _ = self.base.flop_pins(nearest)
            link = {"register": key, "spare": spare, "domain": domain, "clock_sibling": nearest,
                    "clock_net": self.base.instance(nearest).pins.get(clock_pin),
                    "clock_sibling_distance": manhattan(self.places.get(nearest, place), place)}
            if base_clocks[siblings[0]]["gates"][:1] != clock["gates"][:1] or base_clocks[siblings[0]]["source"] != clock["source"]:
                raise EcoError(f"sibling {nearest} of {key} has another clock in the base than in the new netlist")
            reasons = []
            for other in siblings:
                name = self.base.registers[other]
                if name in taken:
                    reasons.append(f"{name} takes another new register after it")
                    continue
                if name not in self.base_scan["position"]:
                    reasons.append(f"{name} is on no chain")
                    continue
                chain, index = self.base_scan["position"][name]
                flops = chains[chain]["flops"]
                length = lengths[chain] + added.get(chain, 0)
                if length + 1 > self.options.max_chain:
                    reasons.append(f"chain {chain} of {name} holds {length} flops")
                    continue
                successor = ("flop", flops[index + 1]) if index + 1 < len(flops) else ("port", chains[chain]["out"])
                if successor[1] is None or successor not in self.base_scan["links"]:
                    reasons.append(f"{name} ends chain {chain} with no traced output")
                    continue
                entry = self.base_scan["links"][successor]
                if entry["entry"][0] == "port":
                    reasons.append(f"{name} drives {successor[1]} with no cell between")
                    continue
                added[chain] = added.get(chain, 0) + 1
                taken.add(name)
                link.update({"scan_sibling": name, "chain": chain, "position": index + 1, "chain_length": length + 1,
                             "scan_in_net": entry["net"], "successor_pin": list(entry["entry"]),
                             "scan_enable_net": self.base.instance(name).pins.get("SE"),
                             "scan_sibling_distance": manhattan(self.places.get(name, place), place)})
                break
            else:
                link["unscanned"] = "; ".join(reasons[:5]) or "no sibling on a chain"
                self.step(f"new register {key} stays unscanned: {link['unscanned']}")
            flop["link"] = link
            self.step(f"new register {key} on {spare}: clock {link['clock_net']} of {nearest} "
                      f"({link['clock_sibling_distance']:.1f} um)" + (f", scan after {link['scan_sibling']} in chain {link['chain']} "
                                                                      f"({link['chain_length']} flops)" if "chain" in link else ""))
        self.record["scan_chains_base"] = {port: len(chain["flops"]) for port, chain in sorted(chains.items())}

    # buffering of long and wide patch nets

    def buffer_nets(self):
        options = self.options
        edits = self.edits
        self.buffers = []
        used = set(self.assignment.values())
        # A free AND2 or OR2 with its inputs joined serves as a buffer of x2 drive where no spare buffer is near.
        free = [spare for name, spare in sorted(self.spares.items())
                if spare["type"] in self.options.buffer_types and spare["free"] and name in self.places and name not in used]
        stubs = self.base_netlist.stubs

        def direction(instance, pin):
            return pin_direction(self.cells, stubs, self.base.instance(instance).cell, pin)

        final = {}
        for edit in edits:
            if edit[0] == "eco_connect":
                final[(edit[1], edit[2])] = edit[3]
            elif edit[0] == "eco_disconnect":
                final[(edit[1], edit[2])] = None
        drivers = {}
        loads = {}
        for index, edit in enumerate(edits):
            if edit[0] != "eco_connect":
                continue
            instance, pin, net = edit[1:]
            if direction(instance, pin) == "output":
                drivers[net] = instance
            elif net not in self.excluded and instance in self.places:
                loads.setdefault(net, []).append((instance, pin, index))

        # On the first routed A1 the x1 spare gates gave about 16 ps of output slew per fF at the slow corner and
        # the wires about 0.2 fF per um, so 60 um with two loads already costs some 200 ps. The length scales with drive.
        def reach(cell_name):
            return options.buffer_length * min(3, drive_strength(cell_name))

        # stage delay in ps of a driver of the given strength over a wire, from the slow-corner figures above
        def stage_delay(strength, length, load):
            return 15.0 + 10.0 / strength * (0.2 * length + load) + 0.002 * length * length

        def best_chain(source, strength, sink, load, spread):
            nodes = [spare for spare in free if spare["name"] not in used]
            places = [self.places[spare["name"]] for spare in nodes]
            strengths = [drive_strength(spare["cell"]) for spare in nodes]
            cost = {-1: 0.0}
            previous = {}
            done = set()
            best = (stage_delay(strength, manhattan(source, sink) + spread, load), -1)
            while True:
                open_nodes = [node for node in cost if node not in done]
                if not open_nodes:
                    break
                node = min(open_nodes, key=lambda node: cost[node])
                done.add(node)
                if cost[node] >= best[0]:
                    break
                place, power = (source, strength) if node < 0 else (places[node], strengths[node])
                if node >= 0:
                    finish = cost[node] + stage_delay(power, manhattan(place, sink) + spread, load)
                    if finish < best[0]:
                        best = (finish, node)
                for other in range(len(nodes)):
                    if other in done:
                        continue
                    value = cost[node] + stage_delay(power, manhattan(place, places[other]), 0.6)
                    if value < cost.get(other, 1e18):
                        cost[other] = value
                        previous[other] = node
            chain = []
            node = best[1]
            while node >= 0:
                chain.append(nodes[node])
                node = previous[node]
            return chain[::-1]

        # the longest nets take the buffers first
        def span(net):
            points = [self.places[instance] for instance, _, _ in loads[net]]
            source = self.places[drivers[net]] if net in drivers else self.net_place(net)
            return -hpwl(points + ([source] if source else [])), net

        before, after = [], []
        for net in sorted(loads, key=span):
            group = loads[net]
            points = [self.places[instance] for instance, _, _ in group]
            if net in drivers:
                source = self.places[drivers[net]]
                driver_strength = min(3, drive_strength(self.base.instance(drivers[net]).cell))
                limit = reach(self.base.instance(drivers[net]).cell)
                length = hpwl([source] + points)
                far = [load for load, point in zip(group, points) if manhattan(source, point) > limit / 3]
                if length <= limit:
                    far = []
            else:
                staying = [self.pin_place(load, pin) for load, pin in self.base.loads.get(net, [])
                           if load not in ("port", "assign") and final.get((load, pin), net) == net]
                existing = [point for point in [self.net_place(net)] + staying if point is not None]
                if not existing:
                    continue
                driver = self.base.drivers.get(net)
                limit = reach(self.base.instance(driver[0]).cell) if driver and driver[0] not in ("port", "assign", "const") \
                    and self.base.instance(driver[0]).kind != "box" else options.buffer_length
                driver_strength = limit / options.buffer_length
                far = [load for load, point in zip(group, points) if min(manhattan(point, other) for other in existing) > limit]
                goal = mean([self.places[load[0]] for load in far]) if far else None
                source = min(existing, key=lambda point: manhattan(point, goal)) if far else None
                length = hpwl([source] + [self.places[load[0]] for load in far]) if far else 0.0
            wide = len(group) >= options.buffer_fanout
            if wide:
                far = group
            if not far:
                continue
            goal = mean([self.places[load[0]] for load in far])
            if net not in drivers:
                source = min(existing, key=lambda point: manhattan(point, goal))
            spread = hpwl([self.places[load[0]] for load in far]) / 2
            last = None
            if wide:
                strong = [spare for spare in free if spare["name"] not in used and drive_strength(spare["cell"]) >= 4]
                if strong:
                    last = min(strong, key=lambda spare: (manhattan(self.places[spare["name"]], goal), spare["name"]))
                    used.add(last["name"])
            sink = self.places[last["name"]] if last else goal
            sink_load = 0.6 if last else 0.6 * len(far) + 0.2 * spread
            chain = best_chain(source, driver_strength, sink, sink_load, 0.0 if last else spread)
            chain += [last] if last else []
            used.update(spare["name"] for spare in chain)
            if not chain:
                self.step(f"net {net}: {length:.0f} um with {len(group)} patch loads, no spare buffer along it")
                continue
            net_in = net
            for position, spare in enumerate(chain):
                name = spare["name"]
                while True:
                    output = f"eco_{next(self.net_counter)}"
                    if output not in self.base.drivers and output not in self.base.loads:
                        break
                before.append(("eco_create_net", output))
                self.created.append(output)
                for input_pin in spare["order"] if spare["type"] != "BUF" else spare["order"][:1]:
                    if self.base.instance(name).pins.get(input_pin) is not None:
                        after.append(("eco_disconnect", name, input_pin))
                    after.append(("eco_connect", name, input_pin, net_in))
                after.append(("eco_connect", name, self.cells[spare["cell"]].outputs()[0], output))
                self.buffers.append({"spare": name, "cell": spare["cell"], "net": net, "stage": position + 1,
                                     "input_net": net_in, "output_net": output, "place": list(self.places[name]),
                                     "reason": "fanout" if wide else "length", "net_length_um": round(length, 1),
                                     "loads": len(far) if position == len(chain) - 1 else 1})
                net_in = output
            for instance, pin, index in far:
                edits[index] = ("eco_connect", instance, pin, net_in)
            self.step(f"net {net}: {length:.0f} um, {len(group)} patch loads, {len(far)} behind "
                      + ", ".join(f"{spare['name']} ({spare['cell'].split('_')[0]})" for spare in chain))
        self.edits = before + edits + after
        self.record["buffers"] = self.buffers

    # edits

    def make_edits(self):
        edits = []
        created = []
        nets = {}
        counter = itertools.count(1)
        tie_loads = {net: len(self.base.loads.get(net, [])) for net in self.ties}

        def new_net(name=None):
            if name is not None and (name in self.base.drivers or name in self.base.loads or name in created):
                raise EcoError(f"net {name} exists in the base")
            while name is None:
                name = f"eco_{next(counter)}"
                if name in self.base.drivers or name in self.base.loads:
                    name = None
            edits.append(("eco_create_net", name))
            created.append(name)
            return name

        def near_tie(place):
            candidates = [net for net in self.ties if tie_loads[net] < self.options.tie_fanout]
            if not candidates:
                raise EcoError("no spare tie cell with room for another load")
            net = min(candidates, key=lambda net: (manhattan(self.places.get(self.ties[net], (0, 0)), place or (0, 0)), net))
            tie_loads[net] += 1
            return net

        def output_net(signal):
            if signal in nets:
                return nets[signal]
            if signal[0] == "gate":
                spare = self.assignment[("gate", signal[1])]
                cell = self.cells[self.base.instance(spare).cell]
                name = new_net()
                edits.append(("eco_connect", spare, cell.outputs()[0], name))
            elif signal[0] == "spare":
                spare = self.assignment[("flop", signal[1])]
                name = new_net(register_net(signal[1]))
                edits.append(("eco_connect", spare, signal[2], name))
            elif signal[0] == "pin":
                name = self.base.instance(signal[1]).pins.get(signal[2])
                if name is None:
                    name = new_net()
                    edits.append(("eco_connect", signal[1], signal[2], name))
            elif signal[0] == "net":
                name = signal[1]
            else:
                raise EcoError(f"no net for {signal}")
            nets[signal] = name
            return name

        def net_for(signal, place):
            if signal[0] == "const":
                return near_tie(place)
            if signal[0] == "net" and signal[1] not in self.excluded:
                return self.nearest_copy(signal[1], place)
            return output_net(signal)

        def reconnect(instance, pin, net):
            if self.base.instance(instance).pins.get(pin) == net:
                return
            if self.base.instance(instance).pins.get(pin) is not None:
                edits.append(("eco_disconnect", instance, pin))
            edits.append(("eco_connect", instance, pin, net))

        mapped = []
        for gate in self.gates:
            spare = self.assignment[("gate", gate["id"])]
            order = self.spares[spare]["order"]
            place = self.places[spare]
            inputs = [net_for(signal, place) for signal in gate["inputs"]]
            for pin, net in zip(order, inputs):
                reconnect(spare, pin, net)
            output = output_net(("gate", gate["id"]))
            item = next(item for item in self.placed_items if item["item"] == ("gate", gate["id"]))
            mapped.append({"gate": gate["id"], "type": gate["type"], "spare": spare, "cell": self.spares[spare]["cell"],
                           "inputs": inputs, "output": output, "place": list(place),
                           "target": [round(value, 3) for value in self.targets[("gate", gate["id"])]],
                           "distance_um": round(item["distance"], 3)})
        flops = []
        for flop in self.flops:
            spare = self.assignment[("flop", flop["key"])]
            link = flop["link"]
            place = self.places[spare]
            reconnect(spare, "D", net_for(flop["signal"], place))
            reconnect(spare, self.cells[self.spares[spare]["cell"]].flop["clocked_on"].strip(), link["clock_net"])
            if "chain" in link:
                output = output_net(("spare", flop["key"], self.spare_flop_pins.get(0, self.spare_flop_pins.get(1))))
                reconnect(spare, "SE", link["scan_enable_net"])
                reconnect(spare, "SI", link["scan_in_net"])
                successor = link["successor_pin"]
                reconnect(successor[0], successor[1], output)
            item = next(item for item in self.placed_items if item["item"] == ("flop", flop["key"]))
            flops.append({**link, "place": list(place), "target": [round(value, 3) for value in self.targets[("flop", flop["key"])]],
                          "distance_um": round(item["distance"], 3), "d_net": net_for(flop["signal"], place)})
        roots = []
        for root in self.roots:
            instance, pin = root["pin"]
            net = net_for(root["signal"], self.pin_place(instance, pin))
            reconnect(instance, pin, net)
            roots.append({"point": root["point"], "pin": f"{instance}/{pin}", "net": net,
                          "through_buffers": root["passed"], "form": root["form"],
                          "rectified": root.get("rectified") if root["form"] == "rectified" else None,
                          "support": root.get("support") if root["form"] == "support" else None})
        self.edits = edits
        self.net_counter = counter
        self.created = created
        self.buffer_nets()
        self.record["roots"] = roots
        self.record["patch_after_mapping"] = mapped
        self.record["registers"] = flops
        self.record["created_nets"] = created
        used = {}
        for item in mapped:
            used[item["type"]] = used.get(item["type"], 0) + 1
        if flops:
            used["FLOP"] = len(flops)
        if self.buffers:
            used["BUF"] = len(self.buffers)
        self.record["counts"] = {"differing_points": len(self.differing), "new_registers": len(self.new_registers),
                                 "patch_cells_before_mapping": len(self.patch_cells), "spare_gates": len(mapped),
                                 "spare_flops": len(flops), "spares_used": used, "spares_free_before": self.free_counts,
                                 "cut_nets": len(self.cuts), "edits": len(self.edits), "buffers": len(self.buffers),
                                 "distance_um_max": round(max([item["distance_um"] for item in mapped + flops] or [0]), 3),
                                 "distance_um_mean": round(sum(item["distance_um"] for item in mapped + flops) / max(1, len(mapped + flops)), 3)}
        self.step(f"{len(self.edits)} wiring edits, {len(created)} new nets, {len(self.buffers)} spare buffers")


def register_net(key):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", key).rstrip("_")


def drive_strength(cell_name):
    match = re.search(r"x(\d+)", cell_name.split("_")[0])
    return int(match.group(1)) if match else 1


def tcl_word(text):
    if re.fullmatch(r"[\w.\-:/]+", text):
        return text
    return "{" + text + "}"


def write_tcl(path, edits, source):
    lines = [f"# wiring edits of the metal-only ECO, generated by flow/eco_patch.py from {source}"]
    for edit in edits:
        lines.append(" ".join([edit[0]] + [tcl_word(plain_name(word)) for word in edit[1:]]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_tcl(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = [match.group(1) if match.group(1) is not None else match.group(2)
                     for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line)]
            expected = {"eco_create_net": 2, "eco_disconnect": 3, "eco_connect": 4}
            if words[0] not in expected or len(words) != expected[words[0]]:
                raise EcoError(f"{path}:{number}: not a wiring edit: {line}")
            edits.append(tuple(words))
    return edits


# patched netlist

def apply_edits(netlist, design, edits):
    nets = set(design.drivers) | set(design.loads)
    for instance in netlist.instances.values():
        nets.update(net for net in instance.pins.values() if net is not None)
    created = []
    touched = set()
    for edit in edits:
        if edit[0] == "eco_create_net":
            if edit[1] in nets:
                raise EcoError(f"eco_create_net {edit[1]}: the net exists")
            nets.add(edit[1])
            created.append(edit[1])
            continue
        instance = netlist.instances.get(edit[1])
        if instance is None:
            raise EcoError(f"{edit[0]} {edit[1]}: no such instance")
        pin = edit[2]
        if pin_direction(design.cells, netlist.stubs, instance.cell, pin) is None:
            raise EcoError(f"{edit[0]} {edit[1]} {pin}: no such pin")
        touched.add(instance.name)
        if edit[0] == "eco_disconnect":
            if instance.pins.get(pin) is None:
                raise EcoError(f"eco_disconnect {edit[1]} {pin}: the pin is not connected")
            instance.pins[pin] = None
        else:
            if instance.pins.get(pin) is not None:
                raise EcoError(f"eco_connect {edit[1]} {pin}: the pin is still on {instance.pins[pin]}")
            if edit[3] not in nets:
                raise EcoError(f"eco_connect {edit[1]} {pin} {edit[3]}: no such net")
            instance.pins[pin] = edit[3]
    return created, touched


def write_netlist(path, netlist, created, touched, note):
    text = netlist.text
    pieces = []
    cursor = 0
    spans = sorted((netlist.instances[name].span, name) for name in touched)
    insert = netlist.first_item
    for (start, end), name in spans:
        if insert is not None and insert <= start and cursor <= insert:
            pieces.append(text[cursor:insert])
            pieces.append("".join(f"wire {net_text(net)};\n " for net in created) + "\n ")
            cursor = insert
            insert = None
        pieces.append(text[cursor:start])
        instance = netlist.instances[name]
        connections = []
        written = set()
        for pin, bits in instance.connections:
            keys = getattr(instance, "bus_keys", {}).get(pin)
            if keys:
                values = [instance.pins.get(key) for key in keys]
                if None in values:
                    raise EcoError(f"{name}/{pin} is left with an open bit")
                connections.append(f".{pin}({{{', '.join(net_text(value) for value in values)}}})")
                written.update(keys)
            else:
                net = instance.pins.get(pin)
                connections.append(f".{pin}({net_text(net) if net else ''})")
                written.add(pin)
        for pin, net in instance.pins.items():
            if pin not in written and net is not None:
                connections.append(f".{pin}({net_text(net)})")
        pieces.append(f"{instance.cell} {verilog_name(name)} (" + ",\n    ".join(connections) + ");")
        cursor = end
    if insert is not None:
        pieces.append(text[cursor:insert])
        pieces.append("".join(f"wire {net_text(net)};\n " for net in created) + "\n ")
        cursor = insert
    pieces.append(text[cursor:])
    with open(path, "w") as handle:
        handle.write(f"// {note}\n")
        handle.write("".join(pieces))


# self-check

def open_inputs(design):
    result = set()
    for name, instance in design.netlist.instances.items():
        if not instance.pins:
            continue
        bus_keys = getattr(instance, "bus_keys", {})
        for bus in design.cells[instance.cell].inputs() if instance.cell in design.cells else []:
            for pin in bus_keys.get(bus, [bus]):
                if instance.pins.get(pin) is None or instance.pins[pin] not in design.drivers:
                    result.add((name, pin))
    return result


def self_check(options, cells, base, new, patched_path, registers, step):
    """sequential simulation of the patched netlist against the new netlist, with structural checks"""
    failures = []
    netlist = read_netlist(patched_path, options.top)
    bind_pins(netlist, cells)
    patched = Design(netlist, cells, options, "patched")
    patched.compile()
    spare_keys = {}
    for link in registers:
        spare_keys[patched.register_key(link["spare"])] = link["register"]
    rename = {f"reg:{spare}": f"reg:{key}" for spare, key in spare_keys.items()}
    patched.source_list = [rename.get(key, key) for key in patched.source_list]
    patched.point_keys = [rename.get(key, key) for key in patched.point_keys]
    patched_registers = {spare_keys.get(key, key): name for key, name in patched.registers.items()}
    missing = [key for key in new.registers if key not in patched_registers]
    if missing:
        failures.append(f"{len(missing)} registers of the new netlist have no flop in the patched netlist, for example {missing[0]}")

    # open inputs the edits left behind
    opened = sorted(open_inputs(patched) - open_inputs(base))
    if opened:
        failures.append(f"{len(opened)} input pins are open or undriven after the edits, for example {'/'.join(opened[0])}")

    # clocks
    new_clocks = new.register_clocks()
    patched_clocks = {spare_keys.get(key, key): trace for key, trace in patched.register_clocks().items()}
    wrong_clocks = []
    for key, trace in new_clocks.items():
        other = patched_clocks.get(key)
        if other is None:
            continue
        if (trace["source"], trace["gates"], trace["parity"]) != (other["source"], other["gates"], other["parity"]):
            wrong_clocks.append(f"{key}: {trace['source']} {trace['gates']} in the new netlist, {other['source']} {other['gates']} patched")
    if wrong_clocks:
        failures.append(f"{len(wrong_clocks)} registers are clocked differently, for example {wrong_clocks[0]}")

    # scan chains
    base_scan = scan_chains(base)
    scan_problems = []
    try:
        patched_scan = scan_chains(patched)
    except EcoError as error:
        scan_problems.append(str(error))
        patched_scan = {"chains": {}, "position": {}, "unchained": []}
    if len(patched_scan["chains"]) != len(base_scan["chains"]):
        scan_problems.append(f"{len(patched_scan['chains'])} chains traced, {len(base_scan['chains'])} in the base")
    for port, chain in patched_scan["chains"].items():
        if chain["out"] is None:
            scan_problems.append(f"chain {port} reaches no scan output")
        if len(chain["flops"]) > options.max_chain:
            scan_problems.append(f"chain {port} holds {len(chain['flops'])} flops")
    dropped = set(patched_scan["unchained"]) - set(base_scan["unchained"])
    if dropped:
        scan_problems.append(f"{len(dropped)} flops left their chain, for example {sorted(dropped)[0]}")
    for link in registers:
        if "chain" in link:
            position = patched_scan["position"].get(link["spare"])
            if position is None or position[0] != link["chain"]:
                scan_problems.append(f"{link['spare']} is not in chain {link['chain']}")
    if scan_problems:
        failures.append("scan: " + "; ".join(scan_problems[:5]))

    # sequential simulation
    width = options.check_vectors
    held = dict(options.hold)
    initial = Sources(f"{options.seed}/check/initial", width)
    mask = initial.mask
    states = {"new": {f"reg:{key}": initial.value(f"reg:{key}") for key in new.registers},
              "patched": {key: initial.value(key) for key in patched.source_list if key.startswith("reg:")}}
    clocks = {"new": new_clocks, "patched": patched_clocks}
    mismatches = {}
    for cycle in range(options.cycles):
        sources = Sources(f"{options.seed}/check/{cycle}", width, held)
        values = {"new": new.simulate(sources, states["new"]), "patched": patched.simulate(sources, states["patched"])}
        points = {"new": new.point_values(values["new"], mask), "patched": patched.point_values(values["patched"], mask)}
        for key, value in points["new"].items():
            other = points["patched"].get(key)
            if other is None:
                mismatches.setdefault(key, (cycle, "missing in the patched netlist"))
            elif other != value:
                mismatches.setdefault(key, (cycle, f"{(other ^ value).bit_count()} of {width} vectors"))
        for role, design in (("new", new), ("patched", patched)):
            enables = design.gate_enables(values[role])
            for key in (new.registers if role == "new" else patched_registers):
                trace = clocks[role].get(key, {"gates": []})
                enable = mask
                for gate in trace["gates"]:
                    enable &= enables[gate]
                state = f"reg:{key}"
                states[role][state] = (enable & points[role][state]) | (~enable & mask & states[role][state])
        for key in new.registers:
            if states["new"][f"reg:{key}"] != states["patched"].get(f"reg:{key}"):
                mismatches.setdefault(f"reg:{key}", (cycle, "state after the clock edge"))
    # vectors near those where the base and the new netlist differ, where a rare difference shows
    if not base.__dict__.get("simulate_code"):
        base.compile()
    around = Sources(f"{options.seed}/check/around", options.compare_vectors, held)
    base_points = base.point_values(base.simulate(around), around.mask)
    new_points = new.point_values(new.simulate(around), around.mask)
    indices = []
    for key, value in new_points.items():
        difference = value ^ base_points.get(key, value)
        found = 0
        while difference and found < 32:
            lowest = difference & -difference
            indices.append(lowest.bit_length() - 1)
            difference ^= lowest
            found += 1
    local_vectors = 0
    if indices:
        sources = LocalSources(f"{options.seed}/check/local", width, around, indices[:1024], held)
        points = {"new": new.point_values(new.simulate(sources), sources.mask),
                  "patched": patched.point_values(patched.simulate(sources), sources.mask)}
        local_vectors = width
        for key, value in points["new"].items():
            other = points["patched"].get(key)
            if other is not None and other != value:
                mismatches.setdefault(key, ("near a difference", f"{(other ^ value).bit_count()} of {width} vectors"))
    if mismatches:
        listed = sorted(mismatches.items(), key=lambda item: (str(item[1][0]), item[0]))
        failures.append(f"{len(mismatches)} compare points mismatch: " +
                        "; ".join(f"{key} {'in cycle ' if isinstance(cycle, int) else ''}{cycle} ({what})" for key, (cycle, what) in listed[:8]))
    step(f"self-check: {options.cycles} cycles of {width} vectors and {local_vectors} near differences, {len(new.points)} compare points, "
         f"{len(patched_scan['chains'])} scan chains: {'FAIL' if failures else 'pass'}")
    return {"cycles": options.cycles, "vectors": width, "vectors_near_differences": local_vectors, "points": len(new.points),
            "result": "FAIL" if failures else "pass", "failures": failures,
            "chains": {port: len(chain["flops"]) for port, chain in sorted(patched_scan["chains"].items())}}


def run(options):
    engine = Engine(options)
    os.makedirs(options.out, exist_ok=True)
    tcl_path = os.path.join(options.out, "eco_edits.tcl")
    record_path = os.path.join(options.out, "eco_patch.json")
    patched_path = os.path.join(options.out, "patched.v")
    for path in (options.check_edits, options.record):
        if path and not os.path.exists(path):
            raise EcoError(f"missing input {path}")
    engine.load()
    if options.check_edits:
        if not options.record or not os.path.exists(options.record):
            raise EcoError(f"missing record {options.record} for the register map")
        with open(options.record) as handle:
            registers = json.load(handle).get("registers", [])
        edits = read_tcl(options.check_edits)
        source = options.check_edits
    else:
        engine.compare()
        engine.build_patch()
        engine.map_patch()
        engine.place()
        engine.clock_and_scan()
        engine.make_edits()
        write_tcl(tcl_path, engine.edits, f"{options.base} and {options.new}")
        edits = read_tcl(tcl_path)
        registers = engine.record["registers"]
        source = tcl_path
    created, touched = apply_edits(engine.base_netlist, engine.base, edits)
    write_netlist(patched_path, engine.base_netlist, created, touched,
                  f"generated by flow/eco_patch.py: {options.base} with the wiring edits of {source}")
    engine.step(f"wrote {patched_path} ({len(edits)} edits on {len(touched)} cells)")
    base_fresh = Design(read_and_bind(options.base, options.top, engine.cells), engine.cells, options, "base")
    result = self_check(options, engine.cells, base_fresh, engine.new, patched_path, registers, engine.step)
    if options.check_edits:
        record_path = os.path.join(options.out, "eco_check.json")
        engine.record = {"edits": source, "self_check": result}
    else:
        engine.record["self_check"] = result
        engine.record["outputs"] = {"tcl": tcl_path, "patched_netlist": patched_path}
    engine.record["seconds"] = round(time.time() - engine.started, 1)
    with open(record_path, "w") as handle:
        json.dump(engine.record, handle, indent=1, default=list)
        handle.write("\n")
    if result["result"] != "pass":
        for failure in result["failures"]:
            log(f"FAIL  {failure}")
        return 1
    log(f"eco patch: self-check passed; {record_path}")
    return 0


def read_and_bind(path, top, cells):
    netlist = read_netlist(path, top)
    bind_pins(netlist, cells)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="metal-only functional ECO on spare cells")
    parser.add_argument("--base", default="build/zoom_top/final.v", help="routed base netlist")
    parser.add_argument("--def", dest="def_file", default="build/zoom_top/final.def", help="routed base DEF")
    parser.add_argument("--new", default="build/zoom_top_bypass/synth/zoom_top.v", help="synthesized netlist of the new function")
    parser.add_argument("--chains", default="build/zoom_top/scan_chains.txt")
    parser.add_argument("--sdc", default="constraints/zoom_top.sdc", help="constraints whose clock periods order the placement")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="zoom_top")
    parser.add_argument("--liberty", nargs="*", help="cell libraries (default: the slow corner of the flavours in use)")
    parser.add_argument("--macro-liberty", nargs="*", help="views of macros and partitions, read for pin directions")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--ignore-output", dest="ignore_outputs", nargs="*", default=["scan_out*"])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--vectors", type=int, default=8192, help="random vectors of the cut-point signatures")
    parser.add_argument("--compare-vectors", type=int, default=65536)
    parser.add_argument("--key-bits", type=int, default=SIGNATURE_KEY_BITS)
    parser.add_argument("--exhaustive-inputs", type=int, default=20)
    parser.add_argument("--min-toggles", type=int, default=16)
    parser.add_argument("--max-candidates", type=int, default=200)
    parser.add_argument("--hunt-batches", type=int, default=16, help="random batches searched for vectors where a root differs")
    parser.add_argument("--hunt-vectors", type=int, default=256, help="differing vectors that end the search")
    parser.add_argument("--support-depth", type=int, default=8, help="levels of the base cone searched for support signals")
    parser.add_argument("--support-limit", type=int, default=400, help="nets of the base cone searched for support signals")
    parser.add_argument("--support-size", type=int, default=8, help="most support signals of a rectified root")
    parser.add_argument("--max-patch", type=int, default=400)
    parser.add_argument("--max-chain", type=int, default=300)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--critical-fanout", type=int, default=16, help="widest base net that can be timing-critical")
    parser.add_argument("--critical-weight", type=float, default=4.0, help="pull of a net fed by an input port")
    parser.add_argument("--buffer-length", type=float, default=60.0, help="wire an x1 patch gate drives unbuffered, um")
    parser.add_argument("--buffer-types", nargs="+", default=["BUF"], help="spare types that may serve as buffers")
    parser.add_argument("--copies", choices=["all", "ports", "none"], default="all",
                        help="buffered copies of a cut net that the patch may take: of every net, of input ports' nets, or none")
    parser.add_argument("--buffer-fanout", type=int, default=8, help="patch loads that take a buffer beside them")
    parser.add_argument("--tap-reach", type=float, default=30.0, help="farthest copy of a port-fed net that a patch load may take, um")
    parser.add_argument("--cycles", type=int, default=8)
    parser.add_argument("--check-vectors", type=int, default=2048)
    parser.add_argument("--check-edits", help="apply this edit file instead of computing one, and run the self-check")
    parser.add_argument("--record", help="record of the run that made --check-edits, for its register map")
    options = parser.parse_args()
    holds = []
    for item in options.hold:
        name, _, value = item.partition("=")
        holds.append((name, int(value or 0)))
    options.hold = holds
    try:
        return run(options)
    except (EcoError, OSError) as error:
        log(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
