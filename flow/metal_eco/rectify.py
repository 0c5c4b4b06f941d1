import itertools

from .common import step
from .simulation import LocalSources, Sources, net_values, set_bits, simulate

COMBINE = {"and": lambda base, value: base & value, "or": lambda base, value: base | value, "xor": lambda base, value: base ^ value}


def fan_in(design, net, depth, limit):
    """nets in the combinational fan-in of a net, with their depth"""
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


# one or two signals of the new netlist

def single_matches(usable, sets, new, mask, width, toggles):
    matches = {}
    for index, root, new_net, base_net in usable:
        pairs = [(new_set[new_net], base_set[base_net]) for new_set, base_set in sets]
        if sum((new_value ^ base_value).bit_count() for new_value, base_value in pairs) < toggles:
            continue
        for net, depth in fan_in(new, new_net, 8, 400).items():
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
                        if COMBINE[operation](base_value, value) != new_value:
                            holds = False
                            break
                    if holds:
                        matches.setdefault(index, []).append((net, inverted, operation, depth))
    return matches


def pair_matches(usable, sets, new, mask, toggles, matched):
    matches = {}
    for index, root, new_net, base_net in usable:
        if index in matched:
            continue
        pairs = [(new_set[new_net], base_set[base_net]) for new_set, base_set in sets]
        if sum((new_value ^ base_value).bit_count() for new_value, base_value in pairs) < toggles:
            continue
        nets = [(net, depth) for net, depth in fan_in(new, new_net, 4, 60).items()
                if net != new_net and all(net in new_set for new_set, base_set in sets)]
        for (first, first_depth), (second, second_depth) in itertools.combinations(nets, 2):
            for first_inverted, second_inverted, inverted in itertools.product((0, 1), repeat=3):
                for operation in ("and", "or", "xor"):
                    holds = True
                    for (new_value, base_value), (new_set, base_set) in zip(pairs, sets):
                        value = (new_set[first] ^ (mask if first_inverted else 0)) & (new_set[second] ^ (mask if second_inverted else 0))
                        value ^= mask if inverted else 0
                        if COMBINE[operation](base_value, value) != new_value:
                            holds = False
                            break
                    if holds:
                        matches.setdefault(index, []).append(
                            (first_depth + second_depth, first, first_inverted, second, second_inverted, inverted, operation))
    return matches


def rectify(roots, inputs, signatures, excluded, options):
    """roots that equal the base's own net combined with one or two signals of the new netlist"""
    base, new = inputs.base, inputs.new
    mask = signatures.mask
    toggles = options.min_toggles
    width = options.vectors
    usable = []
    for index, root in enumerate(roots):
        new_net = new.points[root["point"]]["net"]
        base_net = base.instance(root["pin"][0]).pins.get(root["pin"][1]) if root["pin"][0] != "port" else None
        if new_net in signatures.new_values and base_net in signatures.base_values and base_net not in excluded:
            usable.append((index, root, new_net, base_net))
    sets = [(signatures.new_values, signatures.base_values)] + ([signatures.local] if signatures.local else [])
    matches = single_matches(usable, sets, new, mask, width, toggles)
    pairs = pair_matches(usable, sets, new, mask, toggles, matches)

    popularity = {}
    for candidates in matches.values():
        for net in {candidate[0] for candidate in candidates}:
            popularity[net] = popularity.get(net, 0) + 1
    method = f"random, {width} vectors" + (f" and {width} near the differing ones" if len(sets) > 1 else "")
    for index, candidates in matches.items():
        net, inverted, operation, depth = min(candidates, key=lambda item: (-popularity[item[0]], item[3], item[2], item[0]))
        root = roots[index]
        root["rectified"] = {"base_net": base.instance(root["pin"][0]).pins.get(root["pin"][1]),
                             "signals": [[net, bool(inverted)]], "operation": operation, "method": method}
    for index, candidates in pairs.items():
        depth, first, first_inverted, second, second_inverted, inverted, operation = min(candidates)
        root = roots[index]
        root["rectified"] = {"base_net": base.instance(root["pin"][0]).pins.get(root["pin"][1]),
                             "signals": [[first, bool(first_inverted)], [second, bool(second_inverted)]],
                             "combined_inverted": bool(inverted), "operation": operation, "method": method}
    matches.update(pairs)
    if matches:
        step(f"{len(matches)} of {len(roots)} roots are their base net combined with one or two signals of the new netlist")


# a small function of base nets and new registers

def hunt(inputs, new_net, base_net, wanted, held, options):
    """vector sets on which a root's new and base nets differ often: random batches until some differ, then
    vectors near those"""
    base, new = inputs.base, inputs.new
    found = []
    for batch in range(options.hunt_batches):
        sources = Sources(f"{options.seed}/hunt/{new_net}/{batch}", options.compare_vectors, held)
        new_values = simulate(new, sources)
        base_values = simulate(base, sources)
        difference = new_values[new.net_ids[new_net]] ^ base_values[base.net_ids[base_net]]
        indices = set_bits(difference, wanted)
        if indices:
            found.append((sources, indices))
        if sum(len(indices) for _, indices in found) >= wanted:
            break
    sets = []
    for number, (sources, indices) in enumerate(found):
        local = LocalSources(f"{options.seed}/hunt/{new_net}/local{number}", options.vectors, sources, indices, dict(held))
        new_values = simulate(new, local)
        base_values = simulate(base, local)
        sets.append((net_values(new, new_values), net_values(base, base_values)))
    return sets, sum(len(indices) for _, indices in found)


def greedy_support(candidates, care, target, size):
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


def joined(values, mask, width):
    total = 0
    for number, value in enumerate(values):
        total |= (value & mask) << (number * width)
    return total


def support_candidates(inputs, base_net, sets, new_state_nets, excluded, mask, options):
    """base nets near the root and the new registers' nets, each with its values on every vector set"""
    base = inputs.base
    width = options.vectors
    everything = (1 << (width * len(sets))) - 1
    candidates = {}
    for net, depth in fan_in(base, base_net, options.support_depth, options.support_limit).items():
        if net == base_net or net in excluded or net in base.clock_nets or net.startswith("1'b"):
            continue
        if any(net not in base_set for _, base_set in sets):
            continue
        candidates[("net", net)] = (joined([base_set[net] for _, base_set in sets], mask, width), depth)
    # the new registers' outputs and data inputs, which the patch builds anyway
    for net in new_state_nets:
        if net and all(net in new_set for new_set, _ in sets):
            candidates[("new", net)] = (joined([new_set[net] for new_set, _ in sets], mask, width), 0)
    # a value seen on every vector, or equal to another candidate's, adds nothing
    unique = {}
    for key, (value, depth) in sorted(candidates.items(), key=lambda item: (item[1][1], item[0])):
        if value in (0, everything) or value in unique or (value ^ everything) in unique:
            continue
        unique[value] = key
    return {key: value for value, key in unique.items()}


def rectify_support(roots, inputs, comparison, signatures, excluded, options):
    """roots that equal the base's own net combined with a small function of base nets and new registers,
    its support found greedily on simulation vectors where the two nets differ"""
    base, new = inputs.base, inputs.new
    width = options.vectors
    mask = signatures.mask
    new_state_nets = {}
    for key in comparison.new_registers:
        instance = new.instance(new.registers[key])
        for pin, net in instance.pins.items():
            if instance.pins_direction[pin] == "output" and net:
                new_state_nets[net] = key
        new_state_nets.setdefault(instance.pins.get("D"), key)
    for root in roots:
        if root["pin"][0] == "port":
            continue
        new_net = new.points[root["point"]]["net"]
        base_net = base.instance(root["pin"][0]).pins.get(root["pin"][1])
        if new_net not in signatures.new_values or base_net not in signatures.base_values or base_net in excluded:
            continue
        if root.get("rectified") and len(root["rectified"]["signals"]) == 1:
            continue
        sets = [(signatures.new_values, signatures.base_values)] + ([signatures.local] if signatures.local else [])
        hunted, differing = hunt(inputs, new_net, base_net, options.hunt_vectors, comparison.held, options)
        sets += hunted
        new_value = joined([new_set[new_net] for new_set, _ in sets], mask, width)
        base_value = joined([base_set[base_net] for _, base_set in sets], mask, width)
        everything = (1 << (width * len(sets))) - 1
        candidates = support_candidates(inputs, base_net, sets, new_state_nets, excluded, mask, options)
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
            chosen = greedy_support(candidates, care, target, options.support_size)
            if chosen is None:
                continue
            if best is None or len(chosen) < len(best[1]):
                best = (operation, chosen, care, target)
        if best is None:
            step(f"  {root['point']}: no support of at most {options.support_size} signals among {len(candidates)} "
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
        step(f"  {root['point']}: base net {operation} a function of {len(chosen)} signals "
             f"({', '.join(net for _, net in chosen)}), {seen} of {1 << len(chosen)} patterns seen, "
             f"{differing} differing vectors hunted")
