import fnmatch
import os
import re
import sys
import tomllib

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CHANNEL_LIMIT, KEEPOUT_SIZE as KEEPOUT, inside as shapes_inside, partition_channels, pin_edge, shapes_on

# targets of the specification
UTILIZATION = {"lut_tile": 52.0, "classifier": 58.0}
TILE_CHANNEL = 8.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")
PIN_SIDES = {
    "lut_tile": [("*", "south")],
    "classifier": [("*", "south")],
    "zoom_top": [("in_*", "west"), ("out_*", "east"), ("ahb_*", "south"), ("irq", "south"), ("*", "north")],
}

failures = []


def judge(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
    if not good:
        failures.append(name)


def um(value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or \
        re.match(os.environ["PHYSICAL_CELLS"], master.getName())


level, def_file = sys.argv[1:3]
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)
die = block.getDieArea()
core = block.getCoreArea()

# utilization of the free core
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not physical_only(inst.getMaster()))
macro_area = sum(um(inst.getBBox().getDX()) * um(inst.getBBox().getDY()) for inst in macros)
free_area = um(core.dx()) * um(core.dy()) - macro_area
utilization = 100 * cell_area / free_area
if level in UTILIZATION:
    target = UTILIZATION[level]
    judge("utilization target", float(os.environ["UTILIZATION"]) == target,
          f"the flow aims at {os.environ['UTILIZATION']}%, the specification at {target}%")
    judge("utilization", utilization <= target,
          f"{cell_area:.0f} of {free_area:.0f} um2, {utilization:.1f}% of the free core at placement, "
          f"at most {target}% so that the tree and repair fit")

# keep-out corner of a tile
if level == "lut_tile":
    size = (KEEPOUT - TILE_CHANNEL) / 2
    judge("keep-out size", float(os.environ["KEEPOUT_SIZE"]) >= size,
          f"corner of {os.environ['KEEPOUT_SIZE']} um, four corners and an {TILE_CHANNEL:g} um channel need {size:g} um")
    micron = block.getDbUnitsPerMicron()
    corner = (die.xMax() - size * micron, die.yMax() - size * micron, die.xMax(), die.yMax())
    blocked = any(covers(blockage.getBBox(), corner) for blockage in block.getBlockages())
    judge("keep-out placement blockage", blocked, "a placement blockage covers the north-east corner")
    for layer in BLOCKED_LAYERS:
        obstructed = any(covers(obstruction.getBBox(), corner) and obstruction.getBBox().getTechLayer().getName() == layer
                         for obstruction in block.getObstructions())
        judge(f"keep-out {layer} obstruction", obstructed, f"an {layer} routing obstruction covers the corner")
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), corner)]
    judge("keep-out cells", not inside, f"{len(inside)} instances in the corner {inside[:5]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), corner)]
    judge("keep-out rows", not rows, f"{len(rows)} rows, and so rails, in the corner")
    shapes = [owner for _, owner, _ in shapes_inside(shapes_on(block, BLOCKED_LAYERS), corner)]
    judge("keep-out shapes", not shapes, f"{len(shapes)} M1 to M4 shapes in the corner {sorted(set(shapes))[:5]}")

# pin sides
wrong = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next(edge for pattern, edge in PIN_SIDES[level] if fnmatch.fnmatchcase(term.getName(), pattern))
    if pin_edge(block, term) != expected:
        wrong.append(f"{term.getName()} not {expected}")
judge("pin sides", not wrong, f"{len(wrong)} signal pins off their edge {wrong[:5]}")

# facing bank pairs
if level == "lut_tile":
    banks = {}
    for inst in macros:
        found = re.search(os.environ["BANK_PATTERN"], inst.getName())
        banks[int(found.group(1))] = inst
    for pair in range(4):
        west, east = banks[pair], banks[pair + 4]
        facing = west.getOrient() == "MY" and east.getOrient() == "R0" and \
            west.getBBox().xMax() < east.getBBox().xMin() and west.getBBox().yMin() == east.getBBox().yMin()
        judge(f"bank pair {pair}", facing,
              f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()} face each other")

# keep-out, tile cluster and line buffers of the top
# the layout corner of a tile that each orientation turns toward the north-east
INNER_CORNER = {"R0": ("east", "north"), "MY": ("west", "north"), "MX": ("east", "south"), "R180": ("west", "south")}

if level == "zoom_top":
    micron = block.getDbUnitsPerMicron()
    at_x, at_y = (float(word) for word in os.environ["KEEPOUT_AT"].split())
    centre_x, centre_y = at_x * um(die.dx()), at_y * um(die.dy())
    half = KEEPOUT / 2
    box = [round(value * micron) for value in (centre_x - half, centre_y - half, centre_x + half, centre_y + half)]
    blocked = [blockage.getBBox() for blockage in block.getBlockages()]
    found = next((found for found in blocked if abs(um(found.xMin()) + half - centre_x) < 0.3
                  and abs(um(found.yMin()) + half - centre_y) < 0.3 and abs(um(found.getDX()) - KEEPOUT) < 0.01), None)
    judge("keep-out place", found is not None,
          f"a {KEEPOUT:g} um placement blockage centred at {at_x:.0%} and {at_y:.0%} of the die ({centre_x:.1f}, {centre_y:.1f} um)")
    if found is not None:
        box = [found.xMin(), found.yMin(), found.xMax(), found.yMax()]
    for layer in BLOCKED_LAYERS:
        obstructed = any(covers(obstruction.getBBox(), box) and obstruction.getBBox().getTechLayer().getName() == layer
                         for obstruction in block.getObstructions())
        judge(f"keep-out {layer} obstruction", obstructed, f"an {layer} routing obstruction covers the keep-out")
    inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and overlaps(inst.getBBox(), box)]
    judge("keep-out cells", not inside, f"{len(inside)} cells in the keep-out {inside[:5]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), box)]
    judge("keep-out rows", not rows, f"{len(rows)} rows, and so rails, in the keep-out")

    tiles = [inst for inst in macros if inst.getMaster().getName() == os.environ["TILE_MASTER"]]
    for tile in tiles:
        bounds = tile.getBBox()
        towards_x, towards_y = INNER_CORNER.get(tile.getOrient(), (None, None))
        corner_x = bounds.xMax() if towards_x == "east" else bounds.xMin()
        corner_y = bounds.yMax() if towards_y == "north" else bounds.yMin()
        inner = abs(um(corner_x) - centre_x) <= half and abs(um(corner_y) - centre_y) <= half
        judge(f"tile {tile.getName()}", towards_x is not None and inner,
              f"{tile.getOrient()}, its keep-out corner at ({um(corner_x):.1f}, {um(corner_y):.1f}) um")

    partitions = [inst for inst in macros if inst.getMaster().getName() in os.environ["PARTITIONS"].split()]
    for one, other, gap in partition_channels(block, partitions):
        judge(f"channel {one.getName()} {other.getName()}", gap <= CHANNEL_LIMIT, f"{gap:.1f} um wide")

    buffers = sorted((inst for inst in macros if inst.getMaster().getName() == os.environ["LINE_BUFFER_MASTER"]),
                     key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(buffers[0::2], buffers[1::2]):
        facing = west.getOrient() == "MY" and east.getOrient() == "R0" and west.getBBox().xMax() < east.getBBox().xMin()
        judge(f"line buffers {west.getName()} {east.getName()}", facing,
              f"{west.getOrient()} and {east.getOrient()} face each other")

# scan chains
data_pin, enable_pin, output_pin = os.environ["SCAN_PINS"].split()
through = os.environ["CLOCK_THROUGH"].split()


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        iterm = next((driver.getInst().findITerm(pin) for pin in through
                      if driver.getInst().findITerm(pin) and driver.getInst().findITerm(pin).isInputSignal()), None)
        if iterm is None:
            return None
    return None


# a net and those behind the buffers and inverter pairs that repair put on it
def buffered(net):
    found = [net]
    for each in found:
        for term in each.getITerms():
            if term.isInputSignal() and re.match(os.environ["REPEATER_CELLS"], term.getInst().getMaster().getName()):
                output = next(pin for pin in term.getInst().getITerms() if pin.isOutputSignal())
                if output.getNet() is not None and output.getNet() not in found:
                    found.append(output.getNet())
    return found


scan_flops = {inst.getName() for inst in block.getInsts() if re.match(os.environ["SCAN_CELLS"], inst.getMaster().getName())}
on_chain = set()
lengths = []
first_chain = int(os.environ["SCAN_FIRST_CHAIN"])
for index in range(first_chain, first_chain + int(os.environ["SCAN_CHAINS"])):
    start = block.findBTerm(f"{os.environ['SCAN_IN']}[{index}]")
    end = block.findBTerm(f"{os.environ['SCAN_OUT']}[{index}]")
    net = start.getNet()
    flops = []
    reached = False
    while net is not None:
        nets = buffered(net)
        if any(end in each.getBTerms() for each in nets):
            reached = True
        loads = [term for each in nets for term in each.getITerms() if term.getMTerm().getName() == data_pin
                 and term.getInst().getName() in scan_flops and term.getInst().getName() not in on_chain]
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        flops.append(inst)
        on_chain.add(inst.getName())
        net = inst.findITerm(output_pin).getNet()
    roots = {clock_root(inst.findITerm(os.environ["SCAN_CLOCK_PIN"])) for inst in flops}
    last = flops[-1].getName() if flops else ""
    good = reached and 0 < len(flops) <= int(os.environ["SCAN_MAX_FLOPS"]) and len(roots) == 1 and None not in roots \
        and not fnmatch.fnmatchcase(last, os.environ["SYNC_FIRST_STAGE"])
    judge(f"scan chain {index}", good,
          f"{len(flops)} flops, clocks {sorted(str(root) for root in roots)}, {'reaches' if reached else 'misses'} its scan output")
    lengths.append(len(flops))
# unused spare flops have their clock tied off and stay out of the chains
spares = {name for name in scan_flops - on_chain if name.startswith(os.environ["SPARE_PREFIX"])}
missing = scan_flops - on_chain - spares
judge("scan flops on chains", not missing,
      f"{len(scan_flops) - len(missing) - len(spares)} of {len(scan_flops) - len(spares)} scan flops on a chain, "
      f"{len(spares)} unused spare flops left out")

# routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
level_of = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"}
judge("routing layers", os.environ["MAX_ROUTING_LAYER"] == top_layer,
      f"the flow routes up to {os.environ['MAX_ROUTING_LAYER']}, the specification allows {top_layer}")
high = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
        for pin in term.getBPins() for box in pin.getBoxes() if level_of[box.getTechLayer().getName()] > level_of[top_layer]]
judge("signal pin layers", not high, f"{len(high)} signal pins above {top_layer}")
supply = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
          for pin in term.getBPins() for box in pin.getBoxes()}
judge("supply pin layers", supply == {supply_layer}, f"supply pins on {sorted(supply)}, wanted on {supply_layer}")

print(f"{level}: {len(failures)} failed" if failures else f"{level}: all passed")
sys.stdout.flush()
os._exit(1 if failures else 0)
