from .common import EcoError, step
from .design import Design
from .netlist import bind_pins, read_netlist
from .scan import scan_chains
from .simulation import LocalSources, Sources, compile_design, gate_enables, point_values, set_bits, simulate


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


def read_patched(path, cells, options, registers):
    netlist = read_netlist(path, options.top)
    bind_pins(netlist, cells)
    patched = Design(netlist, cells, options, "patched")
    compile_design(patched)
    spare_keys = {}
    for link in registers:
        spare_keys[patched.register_key(link["spare"])] = link["register"]
    rename = {f"reg:{spare}": f"reg:{key}" for spare, key in spare_keys.items()}
    patched.source_list = [rename.get(key, key) for key in patched.source_list]
    patched.point_keys = [rename.get(key, key) for key in patched.point_keys]
    return patched, spare_keys


def scan_problems(base, patched, registers, max_chain):
    base_scan = scan_chains(base)
    problems = []
    try:
        patched_scan = scan_chains(patched)
    except EcoError as error:
        problems.append(str(error))
        patched_scan = {"chains": {}, "position": {}, "unchained": []}
    if len(patched_scan["chains"]) != len(base_scan["chains"]):
        problems.append(f"{len(patched_scan['chains'])} chains traced, {len(base_scan['chains'])} in the base")
    for port, chain in patched_scan["chains"].items():
        if chain["out"] is None:
            problems.append(f"chain {port} reaches no scan output")
        if len(chain["flops"]) > max_chain:
            problems.append(f"chain {port} holds {len(chain['flops'])} flops")
    dropped = set(patched_scan["unchained"]) - set(base_scan["unchained"])
    if dropped:
        problems.append(f"{len(dropped)} flops left their chain, for example {sorted(dropped)[0]}")
    for link in registers:
        if "chain" in link:
            position = patched_scan["position"].get(link["spare"])
            if position is None or position[0] != link["chain"]:
                problems.append(f"{link['spare']} is not in chain {link['chain']}")
    return problems, patched_scan


def sequential_mismatches(options, new, patched, clocks, patched_registers):
    """compare points and register states of the two netlists over clock cycles from the same random start"""
    width = options.check_vectors
    held = dict(options.hold)
    initial = Sources(f"{options.seed}/check/initial", width)
    mask = initial.mask
    states = {"new": {f"reg:{key}": initial.value(f"reg:{key}") for key in new.registers},
              "patched": {key: initial.value(key) for key in patched.source_list if key.startswith("reg:")}}
    mismatches = {}
    for cycle in range(options.cycles):
        sources = Sources(f"{options.seed}/check/{cycle}", width, held)
        values = {"new": simulate(new, sources, states["new"]), "patched": simulate(patched, sources, states["patched"])}
        points = {"new": point_values(new, values["new"], mask), "patched": point_values(patched, values["patched"], mask)}
        for key, value in points["new"].items():
            other = points["patched"].get(key)
            if other is None:
                mismatches.setdefault(key, (cycle, "missing in the patched netlist"))
            elif other != value:
                mismatches.setdefault(key, (cycle, f"{(other ^ value).bit_count()} of {width} vectors"))
        for role, design in (("new", new), ("patched", patched)):
            enables = gate_enables(design, values[role])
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
    return mismatches


def near_mismatches(options, base, new, patched, mismatches):
    """compare points on vectors near those where the base and the new netlist differ, where a rare difference
    shows; returns the vectors simulated"""
    width = options.check_vectors
    held = dict(options.hold)
    if not hasattr(base, "simulate_code"):
        compile_design(base)
    around = Sources(f"{options.seed}/check/around", options.compare_vectors, held)
    base_points = point_values(base, simulate(base, around), around.mask)
    new_points = point_values(new, simulate(new, around), around.mask)
    indices = []
    for key, value in new_points.items():
        indices += set_bits(value ^ base_points.get(key, value), 32)
    if not indices:
        return 0
    sources = LocalSources(f"{options.seed}/check/local", width, around, indices[:1024], held)
    points = {"new": point_values(new, simulate(new, sources), sources.mask),
              "patched": point_values(patched, simulate(patched, sources), sources.mask)}
    for key, value in points["new"].items():
        other = points["patched"].get(key)
        if other is not None and other != value:
            mismatches.setdefault(key, ("near a difference", f"{(other ^ value).bit_count()} of {width} vectors"))
    return width


def self_check(options, cells, base, new, patched_path, registers):
    """sequential simulation of the patched netlist against the new netlist, with structural checks"""
    failures = []
    patched, spare_keys = read_patched(patched_path, cells, options, registers)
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
    problems, patched_scan = scan_problems(base, patched, registers, options.max_chain)
    if problems:
        failures.append("scan: " + "; ".join(problems[:5]))

    # simulation
    width = options.check_vectors
    clocks = {"new": new_clocks, "patched": patched_clocks}
    mismatches = sequential_mismatches(options, new, patched, clocks, patched_registers)
    local_vectors = near_mismatches(options, base, new, patched, mismatches)
    if mismatches:
        listed = sorted(mismatches.items(), key=lambda item: (str(item[1][0]), item[0]))
        failures.append(f"{len(mismatches)} compare points mismatch: " +
                        "; ".join(f"{key} {'in cycle ' if isinstance(cycle, int) else ''}{cycle} ({what})" for key, (cycle, what) in listed[:8]))
    step(f"self-check: {options.cycles} cycles of {width} vectors and {local_vectors} near differences, {len(new.points)} compare points, "
         f"{len(patched_scan['chains'])} scan chains: {'FAIL' if failures else 'pass'}")
    return {"cycles": options.cycles, "vectors": width, "vectors_near_differences": local_vectors, "points": len(new.points),
            "result": "FAIL" if failures else "pass", "failures": failures,
            "chains": {port: len(chain["flops"]) for port, chain in sorted(patched_scan["chains"].items())}}
