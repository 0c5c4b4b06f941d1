import re

from .common import EcoError, open_text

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
        if position < count and tokens[position] == "[":
            first, second = parse_range()
            step = -1 if first >= second else 1
            return [f"{token}[{index}]" for index in range(first, second + step, step)]
        return module.bits(token)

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


def read_and_bind(path, top, cells):
    netlist = read_netlist(path, top)
    bind_pins(netlist, cells)
    return netlist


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
