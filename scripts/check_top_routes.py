import argparse
import bisect
import os
import sys

import numpy
import odb

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import Report, box_text, keepout_box, microns, overlaps, partition_channels, run, wire_boxes

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LOW_LAYERS = ("M1", "M2", "M3", "M4")

# the stock adjustment of the kit's platform for a trial route, since the flow sets its own only at routing
TRIAL_ADJUSTMENT = 0.25


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def corners(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# the regions that the design review's outline and track budget cases are about
def regions(block, tiles, classifier):
    cluster = union([corners(tile) for tile in tiles])
    core = block.getCoreArea()
    found = [("south strip", [(cluster[0], core.yMin(), cluster[2], cluster[1])])]
    channels = []
    for one, other, _ in partition_channels(block, tiles):
        a, b = corners(one), corners(other)
        xs = sorted((min(a[2], b[2]), max(a[0], b[0])))
        ys = sorted((min(a[3], b[3]), max(a[1], b[1])))
        channels.append((xs[0], ys[0], xs[1], ys[1]))
    found.append(("tile channels", channels))
    found.append(("keep-out", [keepout_box(block)]))
    found.append(("over the tiles", [corners(tile) for tile in tiles]))
    if classifier is not None and classifier.getBBox().yMin() >= cluster[3]:
        found.append(("north channel", [(cluster[0], cluster[3], cluster[2], classifier.getBBox().yMin())]))
    return found


def congestion(block, areas):
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("the trial route left no routing grid")
    die = block.getDieArea()
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    inside = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    centres_x = (numpy.array(xs[:-1]) + numpy.array(xs[1:])) / 2
    centres_y = (numpy.array(ys[:-1]) + numpy.array(ys[1:])) / 2
    for area in areas:
        columns = (centres_x >= area[0]) & (centres_x < area[2])
        rows = (centres_y >= area[1]) & (centres_y < area[3])
        inside |= numpy.outer(columns, rows)
    cells = list(zip(*numpy.nonzero(inside)))
    wires = guide_cells(block, xs, ys)
    table = []
    tech = block.getTech()
    for name in ROUTING_LAYERS:
        layer = tech.findLayer(name)
        capacity = taken = over = 0
        for column, row in cells:
            available = grid.getCapacity(layer, int(column), int(row))
            used = grid.getUsage(layer, int(column), int(row))
            capacity += available
            taken += used
            over += used > available
        table.append((name, len(cells), capacity, taken, int(wires[name][inside].sum()), over))
    return table


# routing cells that each net's guides pass through, a layer at a time
def guide_cells(block, xs, ys):
    wires = {name: numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=numpy.int32) for name in ROUTING_LAYERS}
    for net in block.getNets():
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in wires:
                continue
            box = guide.getBox()
            first_x = bisect.bisect_right(xs, box.xMin()) - 1
            last_x = bisect.bisect_left(xs, box.xMax())
            first_y = bisect.bisect_right(ys, box.yMin()) - 1
            last_y = bisect.bisect_left(ys, box.yMax())
            wires[name][first_x:last_x, first_y:last_y] += 1
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tracks", required=True, help="the kit's track script")
    parser.add_argument("--tile", default="lut_tile")
    parser.add_argument("--classifier", default="classifier")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--iterations", default="50", help="rounds of the router against overflow")
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.tracks] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")

    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    report = Report(f"top-level routes of {block.getName()}")
    print(f"database  {arguments.def_file}")
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.tile]
    classifier = next((inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.classifier), None)
    if len(tiles) != 4:
        sys.exit(f"{len(tiles)} instances of {arguments.tile} found, 4 expected")
    keepout = keepout_box(block)
    print(f"keep-out  {box_text(block, keepout)}")

    # the wires as routed, read before the trial route touches the block
    signals = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = [net for net in signals if net.getWire() is not None]
    crossing = {}
    for net in routed:
        for layer, box in wire_boxes(net.getWire()):
            if overlaps(box, keepout):
                crossing.setdefault(net.getName(), set()).add(layer)
    print(f"routing   {len(routed)} of {len(signals)} signal nets carry wires")

    # trial global route in this session only, nothing is written back; the router skips nets that carry
    # wires, so a routed block's wires are set aside first and the trial then shows its final placement
    for net in routed:
        odb.dbWire_destroy(net.getWire())
    for command in (f"set_thread_count {arguments.threads}",
                    f"source {arguments.tracks}",
                    f"set_routing_layers -signal {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]} -clock {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}",
                    f"set_global_routing_layer_adjustment {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]} {TRIAL_ADJUSTMENT}",
                    f"global_route -allow_congestion -congestion_iterations {arguments.iterations}"):
        design.evalTclString(command)
    grid = block.getGCellGrid()
    step = microns(block, list(grid.getGridX())[1] - list(grid.getGridX())[0])

    # signal routes in the keep-out
    if routed:
        source = "routed wires"
        if len(routed) < len(signals):
            report.note(f"{len(signals) - len(routed)} signal nets carry no wire, so only the routed ones are judged")
    else:
        # guides cover whole routing cells, so one cell at the keep-out's edge is given to the neighbour
        source = f"guides of the trial route, the keep-out shrunk by one routing cell ({step:.2f} um)"
        margin = round(step * block.getDbUnitsPerMicron())
        inner = (keepout[0] + margin, keepout[1] + margin, keepout[2] - margin, keepout[3] - margin)
        crossing = {}
        for net in signals:
            for guide in net.getGuides():
                if overlaps(guide.getBox(), inner):
                    crossing.setdefault(net.getName(), set()).add(guide.getLayer().getName())
    # M1 to M4 stay free by the statement of work; above them the plan keeps the partitions' buses out
    named = {name: f"{name} on {' '.join(sorted(layers))}" for name, layers in crossing.items()}
    low = sorted(named[name] for name, layers in crossing.items() if layers & set(LOW_LAYERS))
    partition_masters = (arguments.tile, arguments.classifier)
    buses = sorted(named[name] for name in crossing if any(term.getInst().getMaster().getName() in partition_masters
                                                           for term in block.findNet(name).getITerms()))
    report.judge("keep-out low routes", not low,
                 f"{len(low)} top-level signal nets on {LOW_LAYERS[0]} to {LOW_LAYERS[-1]} in the keep-out, "
                 f"from the {source} {low[:5]}")
    report.judge("keep-out partition buses", not buses,
                 f"{len(buses)} top-level nets to partition pins cross the keep-out, from the {source} {buses[:5]}")
    report.note(f"{len(named)} top-level signal nets pass the keep-out on any layer, {sorted(named.values())[:5]}")

    # congestion around the tile cluster
    lines = [f"Trial global route of {block.getName()} from {arguments.def_file}, layers {ROUTING_LAYERS[0]} to "
             f"{ROUTING_LAYERS[-1]} with an adjustment of {TRIAL_ADJUSTMENT}, routing cells of {step:.2f} um. Tracks and taken "
             f"are summed over the region's routing cells as the router counts them, taken including blockages. Wires "
             f"counts the routing cells that the top's nets pass through.",
             "",
             f"{'region':<16}{'layer':<7}{'cells':>8}{'tracks':>10}{'taken':>10}{'taken %':>9}{'wires':>9}{'wires %':>9}{'over':>7}"]
    overflow = 0
    for name, areas in regions(block, tiles, classifier):
        if not areas:
            continue
        for layer, count, capacity, taken, wires, over in congestion(block, areas):
            share = 100 * taken / capacity if capacity else 0.0
            wire_share = 100 * wires / capacity if capacity else 0.0
            lines.append(f"{name:<16}{layer:<7}{count:>8}{capacity:>10.0f}{taken:>10.0f}{share:>9.1f}{wires:>9}"
                         f"{wire_share:>9.1f}{over:>7}")
            overflow += over
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    report.judge("cluster congestion", overflow == 0,
                 f"{overflow} routing cells over capacity in the south strip, the tile channels, the keep-out, "
                 f"over the tiles and in the north channel, table in {arguments.report}")
    report.finish()


run(main)
