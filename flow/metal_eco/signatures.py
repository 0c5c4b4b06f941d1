from .network import variable_masks
from .simulation import LocalSources, Sources, net_values, set_bits, simulate


def local_signatures(inputs, comparison, options):
    """signatures on vectors near those where the netlists differ"""
    indices = []
    for item in comparison.differing:
        indices += set_bits(comparison.differences.get(item["point"], 0), 64)
    if not indices:
        return None
    sources = LocalSources(f"{options.seed}/local", options.vectors, comparison.sources, indices[:512], dict(options.hold))
    base_values = simulate(inputs.base, sources)
    new_values = simulate(inputs.new, sources)
    return net_values(inputs.new, new_values), net_values(inputs.base, base_values)


class Signatures:
    """values of every net of both netlists on shared random vectors, with the base's nets keyed by theirs, to find
    the base nets that a net of the new netlist can be cut to"""

    def __init__(self, inputs, comparison, excluded, options):
        self.base, self.new = inputs.base, inputs.new
        self.options = options
        sources = Sources(f"{options.seed}/signature", options.vectors)
        self.mask = sources.mask
        self.key_mask = (1 << options.key_bits) - 1
        self.base_values = net_values(self.base, simulate(self.base, sources))
        self.new_values = net_values(self.new, simulate(self.new, sources))
        table = {}
        prefix = options.spare_prefix
        for net, driver in self.base.drivers.items():
            if driver[0] == "const" or net in self.base.clock_nets or net in excluded:
                continue
            if driver[0] not in ("port", "assign"):
                instance = self.base.instance(driver[0])
                if instance.kind == "gate" or driver[0].startswith(prefix):
                    continue
            table.setdefault(self.base_values[net] & self.key_mask, []).append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (self.base.drivers[net][0] in ("port",), net))
        self.table = table
        self.local = local_signatures(inputs, comparison, options)

    def confirm(self, new_net, base_net, inverted):
        options = self.options
        mask = self.mask
        signature = self.new_values[new_net]
        if signature != self.base_values[base_net] ^ (mask if inverted else 0):
            return None
        if self.local and self.local[0].get(new_net) != self.local[1].get(base_net, 0) ^ (mask if inverted else 0):
            return None
        limit = options.exhaustive_inputs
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
        if min(ones, options.vectors - ones) >= options.min_toggles:
            return f"random, {options.vectors} vectors" + (f" and {options.vectors} near the differing ones" if self.local else "")
        return None

    def find_cut(self, net):
        signature = self.new_values.get(net)
        if signature is None:
            return None
        attempts = 0
        for inverted in (0, 1):
            key = (signature ^ (self.mask if inverted else 0)) & self.key_mask
            for candidate in self.table.get(key, []):
                attempts += 1
                if attempts > self.options.max_candidates:
                    return None
                method = self.confirm(net, candidate, inverted)
                if method:
                    return candidate, inverted, method
        return None
