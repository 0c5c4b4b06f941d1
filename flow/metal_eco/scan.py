import os

from .common import EcoError, manhattan, step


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
    return {"chains": chains, "position": position, "links": links, "unchained": unchained}


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                chains[fields[1]] = {"out": fields[2], "flops": fields[3:]}
    return chains


# clock and scan of the new registers

def check_chain_list(path, chains, record):
    check = {}
    if path and os.path.exists(path):
        listed = read_chain_list(path)
        for port, chain in listed.items():
            traced = chains.get(port)
            if traced is None:
                check[port] = "listed but not traced in the netlist"
            elif len(traced["flops"]) != len(chain["flops"]):
                check[port] = f"listed {len(chain['flops'])} flops, traced {len(traced['flops'])}"
        record["scan_list_check"] = check or "the chain list agrees with the netlist"
    elif path:
        raise EcoError(f"missing chain list {path}")


def scan_slot(base, base_scan, siblings, added, taken, max_chain, places, place):
    """the chain place after the first sibling that can take a new register behind it, or the reasons none can"""
    chains = base_scan["chains"]
    reasons = []
    for other in siblings:
        name = base.registers[other]
        if name in taken:
            reasons.append(f"{name} takes another new register after it")
            continue
        if name not in base_scan["position"]:
            reasons.append(f"{name} is on no chain")
            continue
        chain, index = base_scan["position"][name]
        flops = chains[chain]["flops"]
        length = len(flops) + added.get(chain, 0)
        if length + 1 > max_chain:
            reasons.append(f"chain {chain} of {name} holds {length} flops")
            continue
        successor = ("flop", flops[index + 1]) if index + 1 < len(flops) else ("port", chains[chain]["out"])
        if successor[1] is None or successor not in base_scan["links"]:
            reasons.append(f"{name} ends chain {chain} with no traced output")
            continue
        entry = base_scan["links"][successor]
        if entry["entry"][0] == "port":
            reasons.append(f"{name} drives {successor[1]} with no cell between")
            continue
        added[chain] = added.get(chain, 0) + 1
        taken.add(name)
        return {"scan_sibling": name, "chain": chain, "position": index + 1, "chain_length": length + 1,
                "scan_in_net": entry["net"], "successor_pin": list(entry["entry"]),
                "scan_enable_net": base.instance(name).pins.get("SE"),
                "scan_sibling_distance": manhattan(places.get(name, place), place)}, reasons
    return None, reasons


def link_registers(inputs, patch, placement, options, record):
    """the clock net of the nearest base register in the same clock domain for each new register, and a place in a
    scan chain after a register of that domain"""
    base = inputs.base
    places = inputs.places
    new_clocks = inputs.new.register_clocks()
    base_clocks = base.register_clocks()
    base_scan = scan_chains(base)
    chains = base_scan["chains"]
    check_chain_list(options.chains, chains, record)
    added = {}
    taken = set()
    for flop in patch.flops:
        key = flop["key"]
        spare = placement.assignment[("flop", key)]
        place = places[spare]
        clock = new_clocks[key]
        if clock["source"] is None:
            raise EcoError(f"new register {key} has no traceable clock in the new netlist")
        domain = clock["gates"][0] if clock["gates"] else clock["source"]
        siblings = [other for other, trace in new_clocks.items() if other != key and other in base.registers
                    and (trace["gates"][0] if trace["gates"] else trace["source"]) == domain]
        if not siblings:
            raise EcoError(f"new register {key}: no register of the base shares its clock ({domain})")
        siblings.sort(key=lambda other: (manhattan(places.get(base.registers[other], (1e9, 1e9)), place), other))
        nearest = base.registers[siblings[0]]
        link = {"register": key, "spare": spare, "domain": domain, "clock_sibling": nearest,
                "clock_net": base.instance(nearest).pins.get(base.clock_pin(nearest)),
                "clock_sibling_distance": manhattan(places.get(nearest, place), place)}
        if base_clocks[siblings[0]]["gates"][:1] != clock["gates"][:1] or base_clocks[siblings[0]]["source"] != clock["source"]:
            raise EcoError(f"sibling {nearest} of {key} has another clock in the base than in the new netlist")
        slot, reasons = scan_slot(base, base_scan, siblings, added, taken, options.max_chain, places, place)
        if slot:
            link.update(slot)
        else:
            link["unscanned"] = "; ".join(reasons[:5]) or "no sibling on a chain"
            step(f"new register {key} stays unscanned: {link['unscanned']}")
        flop["link"] = link
        step(f"new register {key} on {spare}: clock {link['clock_net']} of {nearest} "
             f"({link['clock_sibling_distance']:.1f} um)" + (f", scan after {link['scan_sibling']} in chain {link['chain']} "
                                                             f"({link['chain_length']} flops)" if "chain" in link else ""))
    record["scan_chains_base"] = {port: len(chain["flops"]) for port, chain in sorted(chains.items())}
