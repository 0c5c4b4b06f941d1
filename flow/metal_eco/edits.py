import itertools
import re

from .buffering import buffer_nets
from .common import EcoError, manhattan, step


def register_net(key):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", key).rstrip("_")


class Wiring:
    def __init__(self, inputs, mapping, placement, locations, options):
        self.base = inputs.base
        self.cells = inputs.cells
        self.places = inputs.places
        self.spares = mapping.spares
        self.ties = mapping.ties
        self.assignment = placement.assignment
        self.locations = locations
        self.tie_fanout = options.tie_fanout
        self.edits = []
        self.created = []
        self.nets = {}
        self.counter = itertools.count(1)
        self.tie_loads = {net: len(self.base.loads.get(net, [])) for net in self.ties}

    def fresh_name(self):
        while True:
            name = f"eco_{next(self.counter)}"
            if name not in self.base.drivers and name not in self.base.loads:
                return name

    def new_net(self, name=None):
        if name is None:
            name = self.fresh_name()
        elif name in self.base.drivers or name in self.base.loads or name in self.created:
            raise EcoError(f"net {name} exists in the base")
        self.edits.append(("eco_create_net", name))
        self.created.append(name)
        return name

    def near_tie(self, place):
        candidates = [net for net in self.ties if self.tie_loads[net] < self.tie_fanout]
        if not candidates:
            raise EcoError("no spare tie cell with room for another load")
        net = min(candidates, key=lambda net: (manhattan(self.places.get(self.ties[net], (0, 0)), place or (0, 0)), net))
        self.tie_loads[net] += 1
        return net

    def output_net(self, signal):
        if signal in self.nets:
            return self.nets[signal]
        if signal[0] == "gate":
            spare = self.assignment[("gate", signal[1])]
            cell = self.cells[self.base.instance(spare).cell]
            name = self.new_net()
            self.edits.append(("eco_connect", spare, cell.outputs()[0], name))
        elif signal[0] == "spare":
            spare = self.assignment[("flop", signal[1])]
            name = self.new_net(register_net(signal[1]))
            self.edits.append(("eco_connect", spare, signal[2], name))
        elif signal[0] == "pin":
            name = self.base.instance(signal[1]).pins.get(signal[2])
            if name is None:
                name = self.new_net()
                self.edits.append(("eco_connect", signal[1], signal[2], name))
        elif signal[0] == "net":
            name = signal[1]
        else:
            raise EcoError(f"no net for {signal}")
        self.nets[signal] = name
        return name

    def net_for(self, signal, place):
        if signal[0] == "const":
            return self.near_tie(place)
        if signal[0] == "net" and signal[1] not in self.locations.excluded:
            return self.locations.nearest_copy(signal[1], place)
        return self.output_net(signal)

    def reconnect(self, instance, pin, net):
        if self.base.instance(instance).pins.get(pin) == net:
            return
        if self.base.instance(instance).pins.get(pin) is not None:
            self.edits.append(("eco_disconnect", instance, pin))
        self.edits.append(("eco_connect", instance, pin, net))


def placed_item(placement, key):
    return next(item for item in placement.items if item["item"] == key)


def make_edits(inputs, comparison, patch, mapping, placement, locations, options, record):
    wiring = Wiring(inputs, mapping, placement, locations, options)
    places = inputs.places

    # spare gates
    mapped = []
    for gate in mapping.gates:
        spare = placement.assignment[("gate", gate["id"])]
        order = mapping.spares[spare]["order"]
        place = places[spare]
        gate_inputs = [wiring.net_for(signal, place) for signal in gate["inputs"]]
        for pin, net in zip(order, gate_inputs):
            wiring.reconnect(spare, pin, net)
        output = wiring.output_net(("gate", gate["id"]))
        item = placed_item(placement, ("gate", gate["id"]))
        mapped.append({"gate": gate["id"], "type": gate["type"], "spare": spare, "cell": mapping.spares[spare]["cell"],
                       "inputs": gate_inputs, "output": output, "place": list(place),
                       "target": [round(value, 3) for value in placement.targets[("gate", gate["id"])]],
                       "distance_um": round(item["distance"], 3)})

    # spare flip-flops, with their clock and scan
    flops = []
    for flop in patch.flops:
        spare = placement.assignment[("flop", flop["key"])]
        link = flop["link"]
        place = places[spare]
        wiring.reconnect(spare, "D", wiring.net_for(flop["signal"], place))
        wiring.reconnect(spare, inputs.cells[mapping.spares[spare]["cell"]].flop["clocked_on"].strip(), link["clock_net"])
        if "chain" in link:
            output = wiring.output_net(("spare", flop["key"], mapping.spare_flop_pins.get(0, mapping.spare_flop_pins.get(1))))
            wiring.reconnect(spare, "SE", link["scan_enable_net"])
            wiring.reconnect(spare, "SI", link["scan_in_net"])
            successor = link["successor_pin"]
            wiring.reconnect(successor[0], successor[1], output)
        item = placed_item(placement, ("flop", flop["key"]))
        flops.append({**link, "place": list(place), "target": [round(value, 3) for value in placement.targets[("flop", flop["key"])]],
                      "distance_um": round(item["distance"], 3), "d_net": wiring.net_for(flop["signal"], place)})

    # patched pins of the base
    roots = []
    for root in patch.roots:
        instance, pin = root["pin"]
        net = wiring.net_for(root["signal"], locations.pin_place(instance, pin))
        wiring.reconnect(instance, pin, net)
        roots.append({"point": root["point"], "pin": f"{instance}/{pin}", "net": net,
                      "through_buffers": root["passed"], "form": root["form"],
                      "rectified": root.get("rectified") if root["form"] == "rectified" else None,
                      "support": root.get("support") if root["form"] == "support" else None})

    buffers = buffer_nets(wiring, inputs, mapping, placement, locations, options, record)
    record["roots"] = roots
    record["patch_after_mapping"] = mapped
    record["registers"] = flops
    record["created_nets"] = wiring.created
    used = {}
    for item in mapped:
        used[item["type"]] = used.get(item["type"], 0) + 1
    if flops:
        used["FLOP"] = len(flops)
    if buffers:
        used["BUF"] = len(buffers)
    record["counts"] = {"differing_points": len(comparison.differing), "new_registers": len(comparison.new_registers),
                        "patch_cells_before_mapping": len(patch.patch_cells), "spare_gates": len(mapped),
                        "spare_flops": len(flops), "spares_used": used, "spares_free_before": mapping.free_counts,
                        "cut_nets": len(patch.cuts), "edits": len(wiring.edits), "buffers": len(buffers),
                        "distance_um_max": round(max([item["distance_um"] for item in mapped + flops] or [0]), 3),
                        "distance_um_mean": round(sum(item["distance_um"] for item in mapped + flops) / max(1, len(mapped + flops)), 3)}
    step(f"{len(wiring.edits)} wiring edits, {len(wiring.created)} new nets, {len(buffers)} spare buffers")
    return wiring.edits
