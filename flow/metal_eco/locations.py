from .common import drive_strength, manhattan, mean


def excluded_nets(base, ties, hold):
    """clock, scan-enable, scan and tie nets, which give a patch cell no location"""
    excluded = set(base.clock_nets) | set(ties)
    excluded.update(name for name, _ in hold)
    for net, loads in base.loads.items():
        pins = [pin for load, pin in loads if load not in ("port", "assign")]
        if pins and all(pin in ("SE", "SI") for pin in pins):
            excluded.add(net)
    return excluded


class Locations:
    """places of the base's cells, pins and nets from the DEF, and the copies of a net that a patch load can tap"""

    def __init__(self, inputs, excluded, options):
        self.base = inputs.base
        self.places = inputs.places
        self.port_places = inputs.port_places
        self.excluded = excluded
        self.options = options
        self.copies_memo = {}
        self.port_fed_memo = {}

    def place_of_instance(self, name):
        return self.places.get(name)

    def signal_place(self, signal):
        if signal[0] == "net":
            return self.net_place(signal[1])
        if signal[0] == "pin":
            return self.place_of_instance(signal[1])
        return None

    def net_place(self, net):
        driver = self.base.drivers.get(net)
        if driver is None or driver[0] == "const":
            return None
        if driver[0] == "port":
            return self.port_places.get(net)
        if driver[0] == "assign":
            return self.net_place(self.base.netlist.assigns[driver[1]][1])
        if self.base.instance(driver[0]).kind == "box":
            return mean([self.place_of_instance(load) for load, pin in self.base.loads.get(net, []) if load not in ("port", "assign")
                         and self.base.instance(load).kind != "box"]) or self.place_of_instance(driver[0])
        return self.place_of_instance(driver[0])

    def pin_place(self, instance, pin):
        if instance == "port":
            return self.port_places.get(pin)
        if self.base.instance(instance).kind == "box":
            return self.net_place(self.base.instance(instance).pins.get(pin)) or self.place_of_instance(instance)
        return self.place_of_instance(instance)

    def net_points(self, net):
        points = [self.net_place(net)]
        for load, pin in self.base.loads.get(net, []):
            if load == "assign":
                continue
            points.append(self.pin_place(load, pin))
        return [point for point in points if point is not None]

    def copies(self, net):
        """the net and every net that carries the same value through non-inverting repeaters"""
        memo = self.copies_memo
        if net in memo:
            return memo[net]
        root = net
        seen = {root}
        while True:
            driver = self.base.drivers.get(root)
            if driver is None or driver[0] in ("port", "const", "assign"):
                break
            repeater = self.base.is_repeater(driver[0])
            if not repeater or repeater[2]:
                break
            upstream = self.base.instance(driver[0]).pins.get(repeater[0])
            if upstream is None or upstream in self.excluded or upstream in seen:
                break
            seen.add(upstream)
            root = upstream
        result = [root]
        pending = [root]
        while pending:
            current = pending.pop()
            for load, pin in self.base.loads.get(current, []):
                if load in ("port", "assign") or load.startswith(self.options.spare_prefix):
                    continue
                repeater = self.base.is_repeater(load)
                if repeater and not repeater[2] and pin == repeater[0]:
                    output = self.base.instance(load).pins.get(repeater[1])
                    if output and output not in result and output not in self.excluded:
                        result.append(output)
                        pending.append(output)
        for other in result:
            memo[other] = result
        return result

    def nearest_copy(self, net, place):
        if self.options.copies == "none":
            return net
        copies = self.copies(net)
        # On B0 a copy behind the timing ECO's hold buffers closed a loop through the patch, so there only the
        # copies of an input port's net are taken.
        if self.options.copies == "ports" and (self.base.drivers.get(copies[0]) or ("",))[0] != "port":
            # A net that an input port feeds through a few gates lies on a tight port path, and a patch load on
            # a weak gate there costs tens of ps, so such a net is tapped behind the strongest repeater after it.
            if not self.port_fed(net):
                return net
            downstream = [net]
            for other in copies[copies.index(net) + 1:]:
                driver = self.base.drivers.get(other)
                if driver and self.base.instance(driver[0]).pins.get(self.base.is_repeater(driver[0])[0]) in downstream:
                    downstream.append(other)
            if place is not None:
                near = [other for other in downstream
                        if min([manhattan(point, place) for point in self.net_points(other)] or [1e9]) <= self.options.tap_reach]
                downstream = near or [net]
            return max(downstream, key=lambda other: (self.tap_strength(other), other == net))
        if len(copies) == 1 or place is None:
            return net
        return min(copies, key=lambda other: (min([manhattan(point, place) for point in self.net_points(other)] or [1e9]), other != net))

    def tap_strength(self, net):
        driver = self.base.drivers.get(net)
        if not driver or driver[0] in ("port", "const", "assign"):
            return 0
        return drive_strength(self.base.instance(driver[0]).cell)

    def port_fed(self, net, depth=6):
        """whether a data input port reaches the net through at most depth cells of logic"""
        memo = self.port_fed_memo
        if (net, depth) in memo:
            return memo[(net, depth)]
        memo[(net, depth)] = False
        driver = self.base.drivers.get(net)
        result = False
        if driver is None or driver[0] == "const" or net in self.excluded:
            result = False
        elif driver[0] == "port":
            result = len(self.base.loads.get(net, [])) <= self.options.critical_fanout
        elif driver[0] == "assign":
            result = self.port_fed(self.base.netlist.assigns[driver[1]][1], depth)
        elif depth > 0:
            instance = self.base.instance(driver[0])
            if instance.kind == "logic":
                result = any(self.port_fed(other, depth - 1) for pin, other in instance.pins.items()
                             if other is not None and instance.pins_direction[pin] != "output")
        memo[(net, depth)] = result
        return result

    def module_registers(self, key):
        if "." not in key:
            return []
        prefix = key.rsplit(".", 1)[0] + "."
        prefix_spare = self.options.spare_prefix
        return [self.places[name] for other, name in self.base.registers.items()
                if other.startswith(prefix) and not name.startswith(prefix_spare) and name in self.places]
