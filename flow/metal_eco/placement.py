import itertools
import os
import re
from dataclasses import dataclass

from .common import EcoError, manhattan, mean, open_text, step


@dataclass
class Placement:
    assignment: dict
    targets: dict
    items: list


def clock_periods(path):
    """period of each clock port of an SDC file, where a variable takes the smallest value it is set to"""
    text = open_text(path)
    values = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)", text, re.M):
        values.setdefault(name, []).append(value)

    def resolve(token, depth=0):
        if token.startswith("$"):
            found = [resolve(value, depth + 1) for value in values.get(token[1:], [])] if depth < 8 else []
            found = [value for value in found if value is not None]
            return min(found) if found else None
        try:
            return float(token)
        except ValueError:
            return None
    periods = {}
    for line in re.findall(r"create_clock\s+(.*)", text):
        period = re.search(r"-period\s+(\S+)", line)
        port = re.search(r"get_ports\s+\{?(\w+(?:\[\d+\])?)", line)
        if period and port and resolve(period.group(1)):
            periods[port.group(1)] = resolve(period.group(1))
    return periods


def item_of(signal):
    if signal[0] == "gate":
        return ("gate", signal[1])
    if signal[0] == "spare":
        return ("flop", signal[1])
    return None


def make_items(patch, mapping, locations, options):
    """a cell to place for every mapped gate and new register, with the base places it is pulled to and the
    cells it is wired to"""
    items = []
    for gate in mapping.gates:
        items.append({"item": ("gate", gate["id"]), "type": gate["type"], "anchors": [], "links": [], "critical": False})
    for flop in patch.flops:
        items.append({"item": ("flop", flop["key"]), "type": "FLOP", "anchors": [], "links": [], "critical": False})
    by_item = {item["item"]: item for item in items}

    # A base net anchors its patch load at its driver, or at the nearest of its pins when it is a wide net
    # (resets and other trees), where a new load joins the tree without a long branch.
    def connect(item, signal):
        other = item_of(signal)
        if other is not None:
            if other != item["item"]:
                item["links"].append(other)
                by_item[other]["links"].append(item["item"])
            return
        if signal[0] == "net":
            net = signal[1]
            if net in locations.excluded:
                return
            critical = locations.port_fed(net)
            weight = options.critical_weight if critical else 1.0
            item["critical"] = item["critical"] or critical
            copies = locations.copies(net)
            loads = locations.base.loads
            if len(copies) > 1:
                points = [point for other in copies for point in ([locations.net_place(other)] if len(loads.get(other, [])) >
                          options.critical_fanout else locations.net_points(other)) if point is not None]
                if points:
                    item["anchors"].append(("nearest", points, weight))
                return
            if len(loads.get(net, [])) > options.critical_fanout:
                points = locations.net_points(net)
                if points:
                    item["anchors"].append(("nearest", points, weight))
                return
            place = locations.net_place(net)
        else:
            place = locations.signal_place(signal)
            weight = 1.0
        if place is not None:
            item["anchors"].append(("fixed", place, weight))
    for gate in mapping.gates:
        for signal in gate["inputs"]:
            connect(by_item[("gate", gate["id"])], signal)
    for root in patch.roots:
        other = item_of(root["signal"])
        place = locations.pin_place(*root["pin"])
        if other is not None and place is not None:
            by_item[other]["anchors"].append(("fixed", place, 1.0))
    for flop in patch.flops:
        connect(by_item[("flop", flop["key"])], flop["signal"])
    return items, by_item


def set_periods(items, inputs, patch, mapping, options):
    periods = clock_periods(options.sdc) if options.sdc and os.path.exists(options.sdc) else {}
    new_clocks = inputs.new.register_clocks()
    base_clocks = inputs.base.register_clocks()
    feeds = {item["item"]: [] for item in items}
    for gate in mapping.gates:
        for signal in gate["inputs"]:
            if item_of(signal) is not None:
                feeds[item_of(signal)].append(("item", ("gate", gate["id"])))
    for flop in patch.flops:
        if item_of(flop["signal"]) is not None:
            feeds[item_of(flop["signal"])].append(("period", periods.get(new_clocks[flop["key"]]["source"])))
    for root in patch.roots:
        key = inputs.base.register_keys.get(root["pin"][0])
        if item_of(root["signal"]) is not None and key is not None:
            feeds[item_of(root["signal"])].append(("period", periods.get(base_clocks[key]["source"])))
    for item in items:
        found, pending, seen = [], [item["item"]], set()
        while pending:
            current = pending.pop()
            for kind, value in feeds[current]:
                if kind == "period" and value:
                    found.append(value)
                elif kind == "item" and value not in seen:
                    seen.add(value)
                    pending.append(value)
        item["period"] = min(found) if found else None
    return periods


def anchor_point(anchor, position):
    if anchor[0] == "fixed":
        return anchor[1]
    return min(anchor[1], key=lambda point: manhattan(point, position))


class Relaxation:
    """positions of the cells at the weighted mean of their anchors and linked cells, where a cell on a spare is fixed"""

    def __init__(self, items):
        self.items = items
        everything = mean([anchor[1] for item in items for anchor in item["anchors"] if anchor[0] == "fixed"]) or (0.0, 0.0)
        self.positions = {item["item"]: everything for item in items}
        self.fixed = {}

    def target(self, item):
        position = self.positions[item["item"]]
        total, x, y = 0.0, 0.0, 0.0
        for anchor in item["anchors"]:
            point = anchor_point(anchor, position)
            total += anchor[2]
            x += anchor[2] * point[0]
            y += anchor[2] * point[1]
        for link in item["links"]:
            point = self.fixed.get(link, self.positions[link])
            total += 1.0
            x += point[0]
            y += point[1]
        return (x / total, y / total) if total else position

    def settle(self, limit=400):
        for sweep in range(limit):
            moved = 0.0
            for item in self.items:
                if item["item"] in self.fixed:
                    continue
                new = self.target(item)
                moved = max(moved, manhattan(new, self.positions[item["item"]]))
                self.positions[item["item"]] = new
            if moved < 0.05:
                return sweep + 1
        return limit


def star_length(by_item, fixed, keys):
    cost = 0.0
    for key in keys:
        item = by_item[key]
        place = fixed[key]
        for anchor in item["anchors"]:
            cost += anchor[2] * manhattan(place, anchor_point(anchor, place))
        for link in item["links"]:
            cost += manhattan(place, fixed[link])
    return cost


def assign_flops(items, free, relaxation, locations, assignment, taken):
    """new registers on the free flop beside the registers of their own module"""
    places = locations.places
    flop_items = [item for item in items if item["type"] == "FLOP"]
    if len(flop_items) > len(free.get("FLOP", [])):
        raise EcoError(f"{len(flop_items)} new registers but {len(free.get('FLOP', []))} placed free spare flip-flops")
    pairs = []
    for item in flop_items:
        module = locations.module_registers(item["item"][1])
        for name in free.get("FLOP", []):
            place = places[name]
            beside = min((manhattan(place, point) for point in module), default=0.0)
            pairs.append((beside + 0.5 * manhattan(place, relaxation.positions[item["item"]]), item["item"], name))
    pairs.sort()
    for score, key, name in pairs:
        if key in assignment or name in taken:
            continue
        assignment[key] = name
        taken.add(name)
        relaxation.fixed[key] = places[name]


def assign_gates(items, free, relaxation, places, assignment, taken):
    """the gates, the most anchored first, each on the nearest free spare of its type"""
    fixed = relaxation.fixed
    slowest = max([item["period"] for item in items if item["period"]] or [0.0]) + 1.0

    def anchoring(item):
        strength = sum(anchor[2] for anchor in item["anchors"]) + sum(1.0 for link in item["links"] if link in fixed)
        return (-(item["period"] or slowest), strength, item["critical"], -len(item["links"]))
    pending = [item for item in items if item["item"] not in assignment]
    while pending:
        relaxation.settle()
        item = max(pending, key=anchoring)
        position = relaxation.positions[item["item"]]
        choices = [name for name in free.get(item["type"], []) if name not in taken]
        if not choices:
            raise EcoError(f"no placed free spare {item['type']} left for {item['item']}")
        name = min(choices, key=lambda name: (manhattan(places[name], position), name))
        assignment[item["item"]] = name
        taken.add(name)
        fixed[item["item"]] = places[name]
        pending.remove(item)


def improve(items, by_item, free, fixed, places, assignment, taken):
    """swaps and moves to a free spare that shorten the weighted star length of the patch"""
    gate_items = [item for item in items if item["type"] != "FLOP"]
    for _ in range(10):
        improved = False
        for first, second in itertools.combinations(gate_items, 2):
            if first["type"] != second["type"]:
                continue
            one, other = first["item"], second["item"]
            affected = {one, other} | set(first["links"]) | set(second["links"])
            before = star_length(by_item, fixed, affected)
            fixed[one], fixed[other] = fixed[other], fixed[one]
            if star_length(by_item, fixed, affected) < before - 1e-6:
                assignment[one], assignment[other] = assignment[other], assignment[one]
                improved = True
            else:
                fixed[one], fixed[other] = fixed[other], fixed[one]
        for item in gate_items:
            key = item["item"]
            affected = {key} | set(item["links"])
            for name in free.get(item["type"], []):
                if name in taken:
                    continue
                before = star_length(by_item, fixed, affected)
                current = fixed[key]
                fixed[key] = places[name]
                if star_length(by_item, fixed, affected) < before - 1e-6:
                    taken.discard(assignment[key])
                    taken.add(name)
                    assignment[key] = name
                    improved = True
                else:
                    fixed[key] = current
        if not improved:
            break


def place_spares(inputs, patch, mapping, locations, options, record):
    places = inputs.places
    items, by_item = make_items(patch, mapping, locations, options)

    # the period of the fastest register that a cell feeds orders the assignment, so that a cone of the core
    # clock gets the spares near its pins before a cone of a slower clock
    periods = set_periods(items, inputs, patch, mapping, options)

    relaxation = Relaxation(items)
    sweeps = relaxation.settle()
    free = {}
    for spare in mapping.spares.values():
        if spare["free"] and locations.place_of_instance(spare["name"]) is not None:
            free.setdefault(spare["type"], []).append(spare["name"])
    assignment = {}
    taken = set()
    assign_flops(items, free, relaxation, locations, assignment, taken)
    assign_gates(items, free, relaxation, places, assignment, taken)
    fixed = relaxation.fixed
    improve(items, by_item, free, fixed, places, assignment, taken)

    # the reported target is the weighted mean of the final pins and neighbours
    targets = {}
    for item in items:
        key = item["item"]
        total, x, y = 0.0, 0.0, 0.0
        for anchor in item["anchors"]:
            point = anchor_point(anchor, fixed[key])
            total, x, y = total + anchor[2], x + anchor[2] * point[0], y + anchor[2] * point[1]
        for link in item["links"]:
            total, x, y = total + 1.0, x + fixed[link][0], y + fixed[link][1]
        targets[key] = (x / total, y / total) if total else fixed[key]
        item["spare"] = assignment[key]
        item["distance"] = manhattan(places[assignment[key]], targets[key])
    record["placement"] = {"settle_sweeps": sweeps, "critical_cells": sum(1 for item in items if item["critical"]),
                           "star_length_um": round(star_length(by_item, fixed, list(fixed)) / 2, 1),
                           "cells": [{"item": list(item["item"]), "spare": item["spare"], "critical": item["critical"], "period": item["period"],
                                      "anchors": [[anchor[0], [round(value, 1) for value in anchor_point(anchor, fixed[item["item"]])],
                                                   anchor[2]] for anchor in item["anchors"]],
                                      "links": [list(link) for link in item["links"]]} for item in items]}
    distances = [item["distance"] for item in items]
    if distances:
        step(f"clock periods {periods or 'not read'}")
        step(f"placed {len(items)} cells on spares: distance to the mean of their pins {min(distances):.1f} to "
             f"{max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um, "
             f"{record['placement']['critical_cells']} on port-fed nets")
    return Placement(assignment, targets, items)
