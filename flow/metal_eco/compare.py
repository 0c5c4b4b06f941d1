from dataclasses import dataclass

from .common import EcoError, step
from .simulation import Sources, point_values, simulate


@dataclass
class Comparison:
    held: dict
    sources: Sources
    differing: list
    differences: dict
    new_registers: list
    removed_registers: list
    readers: set


def new_register_readers(new, new_registers):
    """nets of the new netlist in the combinational fan-out of a new register"""
    pending = []
    for key in new_registers:
        instance = new.instance(new.registers[key])
        pending += [net for pin, net in instance.pins.items() if instance.pins_direction[pin] == "output" and net]
    reached = set()
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in new.loads.get(net, []):
            if load == "assign":
                pending.append(new.netlist.assigns[pin][0])
            elif load != "port" and new.instance(load).kind == "logic":
                instance = new.instance(load)
                pending += [out for out_pin, out in instance.pins.items() if instance.pins_direction[out_pin] == "output" and out]
    return reached


def compare(inputs, options, record):
    base, new = inputs.base, inputs.new
    held = dict(options.hold)
    sources = Sources(f"{options.seed}/compare", options.compare_vectors, held)
    base_points = point_values(base, simulate(base, sources), sources.mask)
    new_points = point_values(new, simulate(new, sources), sources.mask)
    new_registers = sorted(key for key in new.registers if key not in base.registers)
    prefix = options.spare_prefix
    removed_registers = sorted(key for key in base.registers if key not in new.registers and not key.startswith(prefix))
    differing = []
    differences = {}
    missing = []
    for key, value in new_points.items():
        if key.startswith("reg:") and key[4:] in new_registers:
            continue
        if key not in base_points:
            missing.append(key)
            continue
        if value != base_points[key]:
            differing.append({"point": key, "vectors": (value ^ base_points[key]).bit_count()})
            differences[key] = value ^ base_points[key]

    # A point that reads a new register differs, however rarely the random vectors show it.
    readers = new_register_readers(new, new_registers)
    for key in new_points:
        if key in base_points and new_points[key] == base_points[key] and new.points[key]["net"] in readers:
            differing.append({"point": key, "vectors": 0, "reason": "reads a new register"})
    if missing:
        raise EcoError(f"{len(missing)} compare points of the new netlist are missing in the base, for example {missing[0]}")
    extra = [key for key in base_points if key not in new_points and not (key.startswith("reg:") and key[4:] in removed_registers)
             and not key[4:].startswith(prefix)]
    record["compare"] = {"vectors": options.compare_vectors, "points": len(new_points), "differing": len(differing),
                         "base_only_points": extra, "held": held, "ignored_outputs": options.ignore_outputs}
    record["differing_points"] = differing
    record["new_registers"] = new_registers
    record["removed_registers"] = removed_registers
    step(f"{len(new_points)} compare points on {options.compare_vectors} vectors: {len(differing)} differ, "
         f"{len(new_registers)} new registers, {len(removed_registers)} removed")
    for item in differing[:40]:
        what = item.get("reason") or f"{item['vectors']} of {options.compare_vectors} vectors"
        step(f"  differs: {item['point']} ({what})")
    return Comparison(held, sources, differing, differences, new_registers, removed_registers, readers)
