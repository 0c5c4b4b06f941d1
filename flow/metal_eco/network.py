import itertools

from .common import EcoError
from .liberty import function_code, parse_function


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
