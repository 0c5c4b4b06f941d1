from .common import EcoError
from .liberty import cell_evaluator, output_polarity, repeater_pins
from .netlist import pin_direction


class Design:
    def __init__(self, netlist, cells, options, role):
        self.netlist = netlist
        self.cells = cells
        self.role = role
        self.options = options
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.register_keys = {}
        self.gates = []
        self.boxes = []
        self.logic = []
        self.build()

    def register_key(self, name):
        return name.split("$", 1)[0] if "$" in name else name

    def build(self):
        netlist, cells = self.netlist, self.cells
        for bit, direction in netlist.port_bits():
            if direction == "input":
                self.drive(bit, ("port", bit))
            elif direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            stub = netlist.stubs.get(instance.cell)
            # fillers, taps and other cells without pins
            if not instance.pins:
                continue
            if cell is None and stub is None:
                raise EcoError(f"{netlist.path}: no Liberty view of {instance.cell} ({instance.name})")
            if cell is not None and (cell.latch or (cell.statetable and not cell.gate)):
                raise EcoError(f"{netlist.path}: {instance.name} ({instance.cell}) is a latch, which this script does not model")
            if cell is not None and cell.flop:
                key = self.register_key(instance.name)
                if key in self.registers:
                    raise EcoError(f"{netlist.path}: registers {self.registers[key]} and {instance.name} share the name {key}")
                self.registers[key] = instance.name
                self.register_keys[instance.name] = key
                kind = "flop"
            elif cell is not None and cell.gate:
                self.gates.append(instance.name)
                kind = "gate"
            elif cell is None or cell.macro or not any("function" in cell.pins[pin] for pin in cell.outputs()):
                self.boxes.append(instance.name)
                kind = "box"
            else:
                self.logic.append(instance.name)
                kind = "logic"
            instance.kind = kind
            instance.pins_direction = {}
            for pin, net in instance.pins.items():
                direction = pin_direction(cells, netlist.stubs, instance.cell, pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {instance.cell} has no pin {pin} ({instance.name})")
                instance.pins_direction[pin] = direction
                if direction == "output":
                    self.drive(net, (instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for index, (left, right) in enumerate(self.netlist.assigns):
            self.drive(left, ("assign", index))
            self.loads.setdefault(right, []).append(("assign", index))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.drivers[net] = ("const", int(net[3]))
        self.clock_nets = self.find_clock_nets()

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise EcoError(f"{self.netlist.path}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def instance(self, name):
        return self.netlist.instances[name]

    def cell(self, name):
        return self.cells.get(self.netlist.instances[name].cell)

    def is_repeater(self, name):
        instance = self.netlist.instances.get(name)
        if instance is None or instance.kind != "logic":
            return None
        return repeater_pins(self.cells[instance.cell])

    def clock_pin(self, name):
        return self.cell(name).flop["clocked_on"].strip()

    def trace_clock(self, net):
        gates = []
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return {"source": None, "net": net, "gates": gates, "parity": parity}
            if driver[0] == "port":
                return {"source": driver[1], "gates": gates, "parity": parity}
            if driver[0] == "assign":
                net = self.netlist.assigns[driver[1]][1]
                continue
            if driver[0] == "const":
                return {"source": net, "gates": gates, "parity": parity}
            instance = self.instance(driver[0])
            if instance.kind == "gate":
                gates.append(instance.name)
                clock_pin = [pin for pin in self.cell(instance.name).inputs()
                             if not self.cell(instance.name).pins[pin].get("clock_gate_enable_pin")
                             and not self.cell(instance.name).pins[pin].get("clock_gate_test_pin")]
                net = instance.pins.get(clock_pin[0])
                continue
            repeater = self.is_repeater(instance.name)
            if repeater:
                parity ^= repeater[2]
                net = instance.pins.get(repeater[0])
                continue
            return {"source": None, "net": net, "driver": instance.name, "gates": gates, "parity": parity}
        return {"source": None, "net": net, "gates": gates, "parity": parity}

    def find_clock_nets(self):
        roots = set()
        for name in self.registers.values():
            clock = self.clock_pin(name)
            net = self.instance(name).pins.get(clock)
            if net is None:
                continue
            trace = self.trace_clock(net)
            if trace["source"] and not trace["source"].startswith("1'b"):
                roots.add(trace["source"])
        clock_nets = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for load, pin in self.loads.get(net, []):
                if load in ("port", "assign"):
                    if load == "assign":
                        pending.append(self.netlist.assigns[pin][0])
                    continue
                instance = self.instance(load)
                if instance.kind == "gate" and not self.cell(load).pins[pin].get("clock_gate_enable_pin") \
                        and not self.cell(load).pins[pin].get("clock_gate_test_pin"):
                    pending += [net for pin, net in instance.pins.items() if instance.pins_direction[pin] == "output"]
                elif self.is_repeater(load):
                    output = instance.pins.get(self.is_repeater(load)[1])
                    if output:
                        pending.append(output)
        return clock_nets

    def source_keys(self):
        keys = {}
        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                keys[bit] = f"port:{bit}"
        for name in self.boxes:
            instance = self.instance(name)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output":
                    keys[net] = f"box:{name}/{pin}"
        for name in self.gates:
            instance = self.instance(name)
            for pin, net in instance.pins.items():
                if instance.pins_direction[pin] == "output":
                    keys[net] = f"gate:{name}"
        return keys

    def register_clocks(self):
        clocks = {}
        for key, name in self.registers.items():
            clock = self.clock_pin(name)
            net = self.instance(name).pins.get(clock)
            clocks[key] = self.trace_clock(net) if net else {"source": None, "gates": [], "parity": 0}
        return clocks

    def source_of(self, net):
        """source key and inversion of a net that starts a cone, or None"""
        if not hasattr(self, "sources_by_net"):
            sources = {net: (key, 0) for net, key in self.source_keys().items()}
            for key, name in self.registers.items():
                instance = self.instance(name)
                for pin in self.cell(name).outputs():
                    if instance.pins.get(pin) is not None:
                        sources[instance.pins[pin]] = (f"reg:{key}", 1 - output_polarity(self.cell(name), pin, self.flop_polarity[name]))
            self.sources_by_net = sources
        return self.sources_by_net.get(net)

    def support(self, net, limit):
        """source keys in the cone of a net, or None beyond the limit"""
        memo = self.__dict__.setdefault("support_memo", {})
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            source = self.source_of(current)
            driver = self.drivers.get(current)
            if source is not None:
                memo[current] = frozenset([source[0]])
                continue
            if driver is None or driver[0] == "const":
                memo[current] = frozenset()
                continue
            if driver[0] == "assign":
                inputs = [self.netlist.assigns[driver[1]][1]]
            else:
                instance = self.instance(driver[0])
                inputs = [input_net for pin, input_net in instance.pins.items()
                          if instance.pins_direction[pin] != "output" and input_net is not None]
            if not expanded:
                stack.append((current, True))
                stack += [(input_net, False) for input_net in inputs if input_net not in memo]
                continue
            result = set()
            for input_net in inputs:
                part = memo.get(input_net)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > limit:
                    result = None
                    break
            memo[current] = frozenset(result) if result is not None else None
        return memo[net]

    def cone_value(self, net, assignment, mask):
        """value of a net from values of the source keys in its cone"""
        values = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            source = self.source_of(current)
            driver = self.drivers.get(current)
            if source is not None:
                values[current] = assignment[source[0]] ^ (mask if source[1] else 0)
                continue
            if driver is None or driver[0] == "const":
                values[current] = mask if driver and driver[1] else 0
                continue
            if driver[0] == "assign":
                right = self.netlist.assigns[driver[1]][1]
                if right in values:
                    values[current] = values[right]
                else:
                    stack += [(current, True), (right, False)]
                continue
            instance = self.instance(driver[0])
            cell = self.cells[instance.cell]
            inputs = cell.inputs()
            missing = [instance.pins[pin] for pin in inputs if instance.pins.get(pin) is not None and instance.pins[pin] not in values]
            if missing:
                stack.append((current, True))
                stack += [(input_net, False) for input_net in missing]
                continue
            evaluate = cell_evaluator(cell, driver[1])
            values[current] = evaluate([values[instance.pins[pin]] if instance.pins.get(pin) is not None else 0 for pin in inputs], mask)
        return values[net]
