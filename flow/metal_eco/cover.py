import itertools
from dataclasses import dataclass

from .common import EcoError, step
from .liberty import function_value, output_polarity, parse_function
from .network import Network

COVER_TYPES = ["NAND2", "NOR2", "AND2", "OR2", "XOR2", "AO22", "INV"]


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


# mapping onto the free spares

@dataclass
class Mapping:
    gates: list
    spares: dict
    ties: dict
    free_counts: dict
    spare_flop_pins: dict


def substitute_states(network, roots, spare_flop_pins):
    """the patch with each state leaf of a new register on its spare's output; a state leaf is the complement of
    the spare's QN when the flop has no Q"""
    substituted = Network()
    translation = {}

    def translate(node):
        if node in translation:
            return translation[node]
        kind = network.nodes[node]
        if kind[0] == "leaf" and kind[1][0] == "state":
            key = kind[1][1]
            if 1 in spare_flop_pins:
                result = substituted.leaf(("spare", key, spare_flop_pins[1]))
            else:
                result = substituted.negate(substituted.leaf(("spare", key, spare_flop_pins[0])))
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
    return substituted, [translate(node) for node in roots]


def fitting_cover(network, roots, free, record):
    """a cover whose gate counts fit the free spares, weighting the short types up until one does"""
    weights = {kind: 1.0 for kind in COVER_TYPES}
    weights["INV"] = 0.9
    attempts = []
    for attempt in range(12):
        gates, signals = cover(network, roots, weights)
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
            step(f"not enough spare {kind}: {short[kind][0]} needed, {short[kind][1]} free; trying another cover")
            weights[kind] += 4.0
    else:
        raise EcoError(f"no cover fits the free spares: {attempts[-1]['short']}")
    record["cover_attempts"] = attempts

    # constant one from a tie-low through an inverter
    if ("const", 1) in signals or any(("const", 1) in gate["inputs"] for gate in gates):
        gates.append({"id": len(gates), "type": "INV", "inputs": [("const", 0)]})
        one = ("gate", len(gates) - 1)
        for gate in gates:
            gate["inputs"] = [one if signal == ("const", 1) else signal for signal in gate["inputs"]]
        signals = [one if signal == ("const", 1) else signal for signal in signals]
    return gates, signals


def map_patch(inputs, patch, options, record):
    spares, ties = find_spares(inputs.base, options.spare_prefix)
    free = {}
    for spare in spares.values():
        if spare["free"]:
            free[spare["type"]] = free.get(spare["type"], 0) + 1
    used_flops = len(patch.flops)
    if used_flops > free.get("FLOP", 0):
        raise EcoError(f"{used_flops} new registers but {free.get('FLOP', 0)} free spare flip-flops")
    flop_cell = next((inputs.cells[spare["cell"]] for spare in spares.values() if spare["type"] == "FLOP" and spare["free"]), None)
    spare_flop_pins = {}
    if flop_cell is not None:
        polarity = function_value(parse_function(flop_cell.flop["next_state"]), {**{pin: 0 for pin in flop_cell.inputs()}, "D": 1})
        for pin in flop_cell.outputs():
            spare_flop_pins.setdefault(output_polarity(flop_cell, pin, polarity), pin)
    roots = [root["node"] for root in patch.roots] + [flop["node"] for flop in patch.flops]
    substituted, roots = substitute_states(patch.network, roots, spare_flop_pins)
    gates, signals = fitting_cover(substituted, roots, free, record)
    for root, signal in zip(patch.roots, signals[:len(patch.roots)]):
        root["signal"] = signal
    for flop, signal in zip(patch.flops, signals[len(patch.roots):]):
        flop["signal"] = signal
    counts = {}
    for gate in gates:
        counts[gate["type"]] = counts.get(gate["type"], 0) + 1
    step(f"mapped: {len(gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}), "
         f"{len(patch.flops)} spare flip-flops")
    return Mapping(gates, spares, ties, free, spare_flop_pins)
