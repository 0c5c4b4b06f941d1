from .common import drive_strength, hpwl, manhattan, mean, step
from .netlist import pin_direction


# On the first routed A1 the x1 spare gates gave about 16 ps of output slew per fF at the slow corner and
# the wires about 0.2 fF per um, so 60 um with two loads already costs some 200 ps. The length scales with drive.
def reach(cell_name, options):
    return options.buffer_length * min(3, drive_strength(cell_name))


# stage delay in ps of a driver of the given strength over a wire, from the slow-corner figures above
def stage_delay(strength, length, load):
    return 15.0 + 10.0 / strength * (0.2 * length + load) + 0.002 * length * length


def best_chain(free, used, places, source, strength, sink, load, spread):
    """the chain of free spare buffers from source to sink with the least delay, maybe none"""
    nodes = [spare for spare in free if spare["name"] not in used]
    nodes_places = [places[spare["name"]] for spare in nodes]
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
        place, power = (source, strength) if node < 0 else (nodes_places[node], strengths[node])
        if node >= 0:
            finish = cost[node] + stage_delay(power, manhattan(place, sink) + spread, load)
            if finish < best[0]:
                best = (finish, node)
        for other in range(len(nodes)):
            if other in done:
                continue
            value = cost[node] + stage_delay(power, manhattan(place, nodes_places[other]), 0.6)
            if value < cost.get(other, 1e18):
                cost[other] = value
                previous[other] = node
    chain = []
    node = best[1]
    while node >= 0:
        chain.append(nodes[node])
        node = previous[node]
    return chain[::-1]


def patch_nets(edits, inputs, excluded):
    """final net of every edited pin, the spare driving each new or taken net, and the placed patch loads of each net"""
    base = inputs.base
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
        if pin_direction(inputs.cells, base.netlist.stubs, base.instance(instance).cell, pin) == "output":
            drivers[net] = instance
        elif net not in excluded and instance in inputs.places:
            loads.setdefault(net, []).append((instance, pin, index))
    return final, drivers, loads


def far_loads(net, group, drivers, final, inputs, locations, options):
    """the patch loads beyond the reach of a net's driver, with the point the buffers start at, the net's length
    and the driver's strength; None for a base net with no place"""
    base = inputs.base
    places = inputs.places
    points = [places[instance] for instance, _, _ in group]
    if net in drivers:
        source = places[drivers[net]]
        driver_strength = min(3, drive_strength(base.instance(drivers[net]).cell))
        limit = reach(base.instance(drivers[net]).cell, options)
        length = hpwl([source] + points)
        far = [load for load, point in zip(group, points) if manhattan(source, point) > limit / 3]
        if length <= limit:
            far = []
        return far, source, length, driver_strength, None
    staying = [locations.pin_place(load, pin) for load, pin in base.loads.get(net, [])
               if load not in ("port", "assign") and final.get((load, pin), net) == net]
    existing = [point for point in [locations.net_place(net)] + staying if point is not None]
    if not existing:
        return None
    driver = base.drivers.get(net)
    limit = reach(base.instance(driver[0]).cell, options) if driver and driver[0] not in ("port", "assign", "const") \
        and base.instance(driver[0]).kind != "box" else options.buffer_length
    driver_strength = limit / options.buffer_length
    far = [load for load, point in zip(group, points) if min(manhattan(point, other) for other in existing) > limit]
    goal = mean([places[load[0]] for load in far]) if far else None
    source = min(existing, key=lambda point: manhattan(point, goal)) if far else None
    length = hpwl([source] + [places[load[0]] for load in far]) if far else 0.0
    return far, source, length, driver_strength, existing


def buffer_nets(wiring, inputs, mapping, placement, locations, options, record):
    """spare buffers on the patch nets that are long for their driver or wide, the longest nets first"""
    base = inputs.base
    places = inputs.places
    edits = wiring.edits
    buffers = []
    used = set(placement.assignment.values())
    # A free AND2 or OR2 with its inputs joined serves as a buffer of x2 drive where no spare buffer is near.
    free = [spare for name, spare in sorted(mapping.spares.items())
            if spare["type"] in options.buffer_types and spare["free"] and name in places and name not in used]
    final, drivers, loads = patch_nets(edits, inputs, locations.excluded)

    # the longest nets take the buffers first
    def span(net):
        points = [places[instance] for instance, _, _ in loads[net]]
        source = places[drivers[net]] if net in drivers else locations.net_place(net)
        return -hpwl(points + ([source] if source else [])), net

    before, after = [], []
    for net in sorted(loads, key=span):
        group = loads[net]
        reached = far_loads(net, group, drivers, final, inputs, locations, options)
        if reached is None:
            continue
        far, source, length, driver_strength, existing = reached
        wide = len(group) >= options.buffer_fanout
        if wide:
            far = group
        if not far:
            continue
        goal = mean([places[load[0]] for load in far])
        if net not in drivers:
            source = min(existing, key=lambda point: manhattan(point, goal))
        spread = hpwl([places[load[0]] for load in far]) / 2
        last = None
        if wide:
            strong = [spare for spare in free if spare["name"] not in used and drive_strength(spare["cell"]) >= 4]
            if strong:
                last = min(strong, key=lambda spare: (manhattan(places[spare["name"]], goal), spare["name"]))
                used.add(last["name"])
        sink = places[last["name"]] if last else goal
        sink_load = 0.6 if last else 0.6 * len(far) + 0.2 * spread
        chain = best_chain(free, used, places, source, driver_strength, sink, sink_load, 0.0 if last else spread)
        chain += [last] if last else []
        used.update(spare["name"] for spare in chain)
        if not chain:
            step(f"net {net}: {length:.0f} um with {len(group)} patch loads, no spare buffer along it")
            continue

        # The buffer nets are created ahead of all edits, since patch loads among them move onto these nets.
        net_in = net
        for position, spare in enumerate(chain):
            name = spare["name"]
            output = wiring.fresh_name()
            before.append(("eco_create_net", output))
            wiring.created.append(output)
            for input_pin in spare["order"] if spare["type"] != "BUF" else spare["order"][:1]:
                if base.instance(name).pins.get(input_pin) is not None:
                    after.append(("eco_disconnect", name, input_pin))
                after.append(("eco_connect", name, input_pin, net_in))
            after.append(("eco_connect", name, inputs.cells[spare["cell"]].outputs()[0], output))
            buffers.append({"spare": name, "cell": spare["cell"], "net": net, "stage": position + 1,
                            "input_net": net_in, "output_net": output, "place": list(places[name]),
                            "reason": "fanout" if wide else "length", "net_length_um": round(length, 1),
                            "loads": len(far) if position == len(chain) - 1 else 1})
            net_in = output
        for instance, pin, index in far:
            edits[index] = ("eco_connect", instance, pin, net_in)
        step(f"net {net}: {length:.0f} um, {len(group)} patch loads, {len(far)} behind "
             + ", ".join(f"{spare['name']} ({spare['cell'].split('_')[0]})" for spare in chain))
    wiring.edits = before + edits + after
    record["buffers"] = buffers
    return buffers
