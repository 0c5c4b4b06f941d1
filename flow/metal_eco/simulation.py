import fnmatch
import random
import re

from .common import EcoError
from .liberty import function_code, function_value, parse_function

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


# random sources

def set_bits(value, limit):
    """indices of the lowest set bits of a vector word, at most limit of them"""
    indices = []
    while value and len(indices) < limit:
        lowest = value & -value
        indices.append(lowest.bit_length() - 1)
        value ^= lowest
    return indices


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


# compiled netlist

def logic_order(design):
    """combinational cells and assigns in topological order"""
    waiting = {}
    ready = []
    users = {}
    for name in design.logic:
        instance = design.instance(name)
        inputs = set()
        for pin, net in instance.pins.items():
            if instance.pins_direction[pin] != "output" and net is not None:
                driver = design.drivers.get(net)
                if driver and driver[0] not in ("port", "const") and (driver[0] == "assign" or design.instance(driver[0]).kind == "logic"):
                    inputs.add(net)
        waiting[name] = len(inputs)
        for net in inputs:
            users.setdefault(net, []).append(name)
        if not inputs:
            ready.append(name)
    assign_users = {}
    for index, (left, right) in enumerate(design.netlist.assigns):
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
                pending.append(design.netlist.assigns[index][0])

    for net, driver in design.drivers.items():
        if driver[0] != "assign" and (driver[0] in ("port", "const") or design.instance(driver[0]).kind != "logic"):
            finish(net)
    while ready:
        name = ready.pop()
        order.append(("logic", name))
        instance = design.instance(name)
        for pin, net in instance.pins.items():
            if instance.pins_direction[pin] == "output" and net is not None:
                finish(net)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise EcoError(f"{design.netlist.path}: combinational loop through {len(stuck)} cells, for example {stuck[0]}")
    return order


def compile_design(design):
    """generated code for bit-parallel simulation of a design and of its compare points"""
    cells = design.cells
    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = len(net_ids)
        return net_ids[net]

    lines = []
    source_list = []
    for net, key in design.source_keys().items():
        lines.append(f"    v[{net_id(net)}] = S[{len(source_list)}]")
        source_list.append(key)
    lines.append(f"    v[{net_id(CONSTANT_ONE)}] = M")
    net_id(CONSTANT_ZERO)

    # flop outputs from their state
    design.flop_polarity = {}
    for key, name in design.registers.items():
        instance = design.instance(name)
        cell = cells[instance.cell]
        state, complement = cell.flop["vars"][:2]
        next_state = parse_function(cell.flop["next_state"])
        data_values = {pin: 0 for pin in cell.inputs()}
        if "D" not in data_values:
            raise EcoError(f"{instance.cell} has no D pin")
        data_values["D"] = 1
        polarity = function_value(next_state, data_values)
        design.flop_polarity[name] = polarity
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

    # combinational cells
    undriven = set()
    for kind, item in logic_order(design):
        if kind == "assign":
            left, right = design.netlist.assigns[item]
            lines.append(f"    v[{net_id(left)}] = v[{net_id(right)}]")
            continue
        instance = design.instance(item)
        cell = cells[instance.cell]

        def lookup(pin):
            net = instance.pins.get(pin)
            if net is None:
                undriven.add(f"{instance.name}/{pin}")
                return "0"
            if net not in design.drivers:
                undriven.add(net)
            return f"v[{net_id(net)}]"
        for pin in cell.outputs():
            net = instance.pins.get(pin)
            if net is None:
                continue
            lines.append(f"    v[{net_id(net)}] = {function_code(parse_function(cell.pins[pin]['function']), lookup)}")
    design.undriven = sorted(undriven)
    for net in design.loads:
        net_id(net)
    design.net_ids = net_ids
    design.source_list = source_list
    code = "def simulate(S, M):\n    v = [0] * %d\n%s\n    return v\n" % (len(net_ids), "\n".join(lines))
    scope = {}
    exec(compile(code, f"<{design.role} netlist>", "exec"), scope)
    design.simulate_code = scope["simulate"]
    compile_points(design)


def value_code(design, net):
    if net is None:
        return "0"
    return f"v[{design.net_ids[net]}]"


def compile_points(design):
    """compare points: register next states, outputs, macro inputs and clock-gate enables"""
    points = {}
    ignored = design.options.ignore_outputs
    for bit, direction in design.netlist.port_bits():
        if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in ignored):
            points[f"out:{bit}"] = {"code": value_code(design, bit), "net": bit}
    for name in design.boxes:
        instance = design.instance(name)
        cell = design.cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if instance.pins_direction[pin] != "input":
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            if cell and cell.pins.get(base, {}).get("clock") == "true":
                continue
            if net in design.clock_nets:
                continue
            points[f"box:{name}/{pin}"] = {"code": value_code(design, net), "net": net}
    for name in design.gates:
        instance = design.instance(name)
        cell = design.cell(name)
        for pin, net in instance.pins.items():
            if cell.pins[pin].get("clock_gate_enable_pin") or cell.pins[pin].get("clock_gate_test_pin"):
                points[f"gate:{name}/{pin}"] = {"code": value_code(design, net), "net": net}
    for key, name in design.registers.items():
        instance = design.instance(name)
        cell = design.cell(name)
        tree = parse_function(cell.flop["next_state"])
        code = function_code(tree, lambda pin: value_code(design, instance.pins.get(pin)))
        if not design.flop_polarity[name]:
            code = f"(M ^ {code})"
        points[f"reg:{key}"] = {"code": code, "net": instance.pins.get("D")}
    design.points = points
    keys = list(points)
    code = "def evaluate(v, M):\n    return [\n%s\n    ]\n" % ",\n".join(f"        {points[key]['code']}" for key in keys)
    scope = {}
    exec(compile(code, f"<{design.role} points>", "exec"), scope)
    design.point_keys = keys
    design.evaluate_code = scope["evaluate"]


# simulation

def simulate(design, sources, states=None):
    values = []
    for key in design.source_list:
        if states is not None and key in states:
            values.append(states[key])
        else:
            values.append(sources.value(key))
    return design.simulate_code(values, sources.mask)


def net_values(design, values):
    return {net: values[index] for net, index in design.net_ids.items()}


def point_values(design, values, mask):
    return dict(zip(design.point_keys, design.evaluate_code(values, mask)))


def gate_enables(design, values):
    enables = {}
    for name in design.gates:
        instance = design.instance(name)
        cell = design.cell(name)
        value = 0
        for pin, net in instance.pins.items():
            if cell.pins[pin].get("clock_gate_enable_pin") or cell.pins[pin].get("clock_gate_test_pin"):
                if net is not None:
                    value |= values[design.net_ids[net]]
        enables[name] = value
    return enables
