import copy
from dataclasses import dataclass

from .common import EcoError, step
from .cover import COVER_TYPES, cover
from .liberty import output_polarity
from .network import Network, decompose, gate_node
from .rectify import rectify, rectify_support
from .signatures import Signatures


@dataclass
class Patch:
    roots: list
    flops: list
    network: Network
    cuts: dict
    patch_cells: dict


def patch_pins(base, point, spare_prefix):
    """the base pin that a differing compare point is patched at, behind the buffers that carry only its net"""
    if point.startswith("reg:"):
        pin = (base.registers[point[4:]], "D")
    elif point.startswith("out:"):
        net = point[4:]
        driver = base.drivers.get(net)
        repeater = base.is_repeater(driver[0]) if driver and driver[0] not in ("port", "const", "assign") else None
        if repeater is None or repeater[2] or len(base.loads.get(net, [])) != 1:
            raise EcoError(f"output {net} is driven by {driver}, which has no input pin that carries only this output")
        pin = (driver[0], repeater[0])
    else:
        name, pin_name = point[4:].split("/", 1)
        pin = (name, pin_name)
    passed = []
    while True:
        net = base.instance(pin[0]).pins.get(pin[1])
        driver = base.drivers.get(net)
        if not driver or driver[0] in ("port", "const", "assign") or driver[0].startswith(spare_prefix):
            break
        repeater = base.is_repeater(driver[0])
        if repeater is None or repeater[2] or len(base.loads.get(net, [])) != 1:
            break
        passed.append(net)
        pin = (driver[0], repeater[0])
    return pin, passed


class Walk:
    """the new netlist's logic behind a net as patch nodes, down to sources and to cut nets that equal a base net"""

    def __init__(self, inputs, signatures, readers, max_patch):
        self.base, self.new = inputs.base, inputs.new
        self.signatures = signatures
        self.readers = readers
        self.max_patch = max_patch
        self.network = Network()
        self.memo = {}
        self.cuts = {}
        self.patch_cells = {}

    def state(self):
        return self.memo, self.patch_cells, self.cuts, self.network.nodes, self.network.index

    def snapshot(self):
        return (dict(self.memo), copy.deepcopy(self.patch_cells), dict(self.cuts),
                list(self.network.nodes), dict(self.network.index))

    def restore(self, state):
        self.memo, self.patch_cells, self.cuts, self.network.nodes, self.network.index = state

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
        memo = self.memo
        if net in memo:
            return memo[net]
        network = self.network
        new = self.new
        source = new.source_of(net)
        node = None
        if source is not None:
            node = self.source_node(net, source)
        elif net is None or net not in new.drivers:
            node = network.const(0)
        else:
            driver = new.drivers[net]
            if driver[0] == "const":
                node = network.const(driver[1])
            elif new.support(net, 0) == frozenset():
                node = network.const(self.signatures.new_values[net] & 1)
        # A net that reads a new register has no equal in the base, however rarely the vectors show the difference.
        if node is None and net not in self.readers:
            cut = self.signatures.find_cut(net)
            if cut:
                base_net, inverted, method = cut
                self.cuts[net] = {"new_net": net, "base_net": base_net, "inverted": bool(inverted), "method": method}
                node = network.leaf(("net", base_net))
                node = network.negate(node) if inverted else node
        if node is None:
            driver = new.drivers[net]
            if driver[0] == "assign":
                node = self.walk(new.netlist.assigns[driver[1]][1])
            else:
                instance = new.instance(driver[0])
                if instance.kind != "logic":
                    raise EcoError(f"the walk reached {instance.name}, a {instance.kind}")
                if len(self.patch_cells) >= self.max_patch and instance.name not in self.patch_cells:
                    raise EcoError(f"the patch passed {self.max_patch} cells of the new netlist; the walk stopped at {net}")
                cell = new.cell(instance.name)
                self.patch_cells.setdefault(instance.name, {"instance": instance.name, "cell": instance.cell, "outputs": []})
                self.patch_cells[instance.name]["outputs"].append(driver[1])
                inputs = {pin: self.walk(instance.pins.get(pin)) for pin in cell.inputs()}
                node = gate_node(network, cell, driver[1], inputs)
        memo[net] = node
        return node

    def root_node(self, root, form):
        network = self.network
        if form == "walk":
            return self.walk(self.new.points[root["point"]]["net"])
        if form == "support":
            support = root["support"]
            old = network.leaf(("net", support["base_net"]))
            variables = [network.leaf(("net", net)) if kind == "net" else self.walk(net) for kind, net in support["signals"]]
            signal = decompose(network, support["table"], variables)
            operation = {"and": network.conj, "or": network.disj, "xor": network.exclusive}[support["operation"]]
            return operation(old, signal)
        rectified = root["rectified"]
        old = network.leaf(("net", rectified["base_net"]))
        signal = network.const(1)
        for net, inverted in rectified["signals"]:
            node = self.walk(net)
            signal = network.conj(signal, network.negate(node) if inverted else node)
        signal = network.negate(signal) if rectified.get("combined_inverted") else signal
        operation = {"and": network.conj, "or": network.disj, "xor": network.exclusive}[rectified["operation"]]
        return operation(old, signal)


def derive_patch(inputs, comparison, options, record):
    excluded = set()
    roots = []
    for item in comparison.differing:
        pin, passed = patch_pins(inputs.base, item["point"], options.spare_prefix)
        excluded.update(passed)
        roots.append({"point": item["point"], "pin": pin, "passed": passed})
    signatures = Signatures(inputs, comparison, excluded, options)
    walk = Walk(inputs, signatures, comparison.readers, options.max_patch)

    # the compare value of a register is the data it takes, so every root is a D pin's value
    rectify(roots, inputs, signatures, excluded, options)
    rectify_support(roots, inputs, comparison, signatures, excluded, options)
    for root in roots:
        # the rectified form is taken where it maps onto fewer spare gates than the plain walk
        trials = []
        for form in (["rectified"] if root.get("rectified") else []) + (["support"] if root.get("support") else []) + ["walk"]:
            saved = walk.snapshot()
            node = walk.root_node(root, form)
            weights = {kind: 1.0 for kind in COVER_TYPES}
            trials.append((len(cover(walk.network, [node], weights)[0]), form, node, walk.state()))
            walk.restore(saved)
        cost, form, node, state = min(trials, key=lambda trial: (trial[0], ["rectified", "support", "walk"].index(trial[1])))
        walk.restore(state)
        root["node"] = node
        root["form"] = form
    flops = []
    for key in comparison.new_registers:
        name = inputs.new.registers[key]
        flops.append({"key": key, "node": walk.walk(inputs.new.instance(name).pins.get("D")), "new_instance": name})

    record["patch_before_mapping"] = sorted(walk.patch_cells.values(), key=lambda item: item["instance"])
    record["cut_nets"] = sorted(walk.cuts.values(), key=lambda item: item["new_net"])
    methods = {}
    for cut in walk.cuts.values():
        methods[cut["method"]] = methods.get(cut["method"], 0) + 1
    step(f"patch: {len(walk.patch_cells)} cells of the new netlist, {len(walk.cuts)} cut nets "
         f"({', '.join(f'{count} {method}' for method, count in sorted(methods.items()))})")
    return Patch(roots, flops, walk.network, walk.cuts, walk.patch_cells)
