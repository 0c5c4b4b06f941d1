import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import box_text, keepout_box, load_block, microns, pin_boxes, run, special_boxes, wire_boxes

LAYERS = ("M5", "M6", "M7", "M8", "M9")
# layers that a partition routes on, closed to the top and to the SoC inside the partition's outline
PARTITION_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touches(box, areas):
    return any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] for area in areas)


# routed wires and vias, supply, pins, blockages and cell geometry of a block, as (layer, box) in its own units, with
# the blockages put into reserved instead when that list is given
def block_shapes(block, layers, skip_masters=(), reserved=None):
    for net in block.getNets():
        for layer, box in special_boxes(net):
            if layer in layers:
                yield layer, rectangle(box)
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_boxes(wire):
                if layer in layers:
                    yield layer, rectangle(box)
    for term in block.getBTerms():
        for layer, box in pin_boxes(term):
            if layer in layers:
                yield layer, rectangle(box)
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            if reserved is None:
                yield layer.getName(), rectangle(box)
            else:
                reserved.append((layer.getName(), rectangle(box)))
    geometry = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in skip_masters:
            continue
        if master.getName() not in geometry:
            found = [(box.getTechLayer().getName(), rectangle(box)) for box in master.getObstructions()
                     if box.getTechLayer() is not None]
            for term in master.getMTerms():
                for pin in term.getMPins():
                    found += [(box.getTechLayer().getName(), rectangle(box)) for box in pin.getGeometry()
                              if box.getTechLayer() is not None]
            geometry[master.getName()] = [(layer, box) for layer, box in found if layer in layers]
        if geometry[master.getName()]:
            yield from placed(inst, geometry[master.getName()], (0, 0), 1.0)


# shapes of a master's own coordinates, or of a partition's database, moved to where inst stands in the top
def placed(inst, shapes, origin, scale):
    bounds = rectangle(inst.getBBox())
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"{inst.getName()} is placed {orient}, which the script does not map")
    for layer, box in shapes:
        xs = [round((box[0] - origin[0]) * scale), round((box[2] - origin[0]) * scale)]
        ys = [round((box[1] - origin[1]) * scale), round((box[3] - origin[1]) * scale)]
        if orient in ("MY", "R180"):
            xs = [width - xs[1], width - xs[0]]
        if orient in ("MX", "R180"):
            ys = [height - ys[1], height - ys[0]]
        yield layer, (bounds[0] + xs[0], bounds[1] + ys[0], bounds[0] + xs[1], bounds[1] + ys[1])


def track_positions(block, layer, horizontal):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"the DEF has no tracks on {layer.getName()}")
    positions = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
    if len(positions) < 2:
        sys.exit(f"the DEF has no {'horizontal' if horizontal else 'vertical'} tracks on {layer.getName()}")
    return positions


# spans along the tracks: the keep-out, a band on each side and the corridor to each die edge
def spans(keepout, die, band, horizontal):
    if horizontal:
        low, high, edges = (keepout[0], keepout[2]), (die[0], die[2]), ("west", "east")
    else:
        low, high, edges = (keepout[1], keepout[3]), (die[1], die[3]), ("south", "north")
    centre = (low[0] + low[1]) // 2
    return {"keep-out": (low[0], low[1]),
            f"{edges[0]} half": (high[0], centre),
            f"{edges[1]} half": (centre, high[1]),
            f"{edges[0]} band": (low[0] - band, low[0]),
            f"{edges[1]} band": (low[1], low[1] + band),
            edges[0]: (high[0], low[0]),
            edges[1]: (low[1], high[1])}


class Layer:
    def __init__(self, block, layer, keepout, die, band):
        self.name = layer.getName()
        self.layer = layer
        self.horizontal = layer.getDirection() == "HORIZONTAL"
        self.width = layer.getWidth()
        positions = track_positions(block, layer, self.horizontal)
        self.pitch = min(b - a for a, b in zip(positions, positions[1:]))
        across = (keepout[1], keepout[3]) if self.horizontal else (keepout[0], keepout[2])
        self.tracks = [position for position in positions if across[0] + self.width / 2 <= position <= across[1] - self.width / 2]
        self.spans = spans(keepout, die, band, self.horizontal)
        self.shapes = [[] for _ in self.tracks]
        self.owned = [[] for _ in self.tracks]
        self.reserved = []

    # a box closes, over its own length, each track whose wire would come within the layer's spacing of it
    def add(self, box, owned=False):
        along = (box[0], box[2]) if self.horizontal else (box[1], box[3])
        across = (box[1], box[3]) if self.horizontal else (box[0], box[2])
        width = min(box[2] - box[0], box[3] - box[1])
        if owned:
            reach = self.width / 2
        else:
            # a wire on the track runs along the whole corridor, so the spacing for a long parallel run holds
            reach = self.width / 2 + self.layer.getSpacing(max(width, self.width), along[1] - along[0])
        first = bisect.bisect_right(self.tracks, across[0] - reach)
        last = bisect.bisect_left(self.tracks, across[1] + reach)
        for index in range(first, last):
            (self.owned if owned else self.shapes)[index].append(along)

    # free tracks whose wire lies inside a reserved area over the whole span
    def reserved_tracks(self, span, owned=True):
        found = []
        for track in self.free(span, owned):
            for box in self.reserved:
                along = (box[0], box[2]) if self.horizontal else (box[1], box[3])
                across = (box[1], box[3]) if self.horizontal else (box[0], box[2])
                if along[0] <= span[0] and span[1] <= along[1] and across[0] <= track - self.width / 2 \
                        and track + self.width / 2 <= across[1]:
                    found.append(track)
                    break
        return found

    def free(self, span, owned=True):
        found = []
        for index, track in enumerate(self.tracks):
            blocked = self.shapes[index] + (self.owned[index] if owned else [])
            if not any(low < span[1] and span[0] < high for low, high in blocked):
                found.append(track)
        return found


def runs(block, tracks, pitch, limit=8):
    groups = []
    for track in tracks:
        if groups and track - groups[-1][-1] <= pitch:
            groups[-1].append(track)
        else:
            groups.append([track])
    groups.sort(key=len, reverse=True)
    text = [f"{microns(block, group[0]):.3f} to {microns(block, group[-1]):.3f} ({len(group)})" for group in groups[:limit]]
    if len(groups) > limit:
        text.append(f"and {len(groups) - limit} narrower runs")
    return f"{len(groups)} runs, widest first: " + ", ".join(text) if groups else "no run"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a partition's own database")
    parser.add_argument("--band", type=float, default=10.0, help="width of the band on each side of the keep-out, um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    top = load_block(arguments.def_file, arguments.lef)
    partition_files = dict(entry.split("=", 1) for entry in arguments.partition)
    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() in partition_files]
    for master in partition_files:
        if not any(inst.getMaster().getName() == master for inst in partitions):
            sys.exit(f"the top has no instance of {master}")

    die = rectangle(top.getDieArea())
    keepout = keepout_box(top)
    band = round(arguments.band * top.getDbUnitsPerMicron())
    tech = top.getTech()
    layers = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"the technology has no layer {name}")
        layers[name] = Layer(top, layer, keepout, die, band)
    margin = 2 * top.getDbUnitsPerMicron()
    areas = [(die[0], keepout[1] - margin, die[2], keepout[3] + margin), (keepout[0] - margin, die[1], keepout[2] + margin, die[3])]

    # The top's own shapes. Its routing blockages on these layers keep its own router off tracks that are left to
    # the SoC, so they close no track and are counted apart.
    count = 0
    reserved = []
    for layer, box in block_shapes(top, LAYERS, skip_masters=tuple(partition_files), reserved=reserved):
        if touches(box, areas):
            layers[layer].add(box)
            count += 1
    for layer, box in reserved:
        layers[layer].reserved.append(box)

    # each partition copy, its shapes read in its own database and its outline closed on its layers
    for master, path in partition_files.items():
        block = load_block(path, arguments.lef)
        copies = [inst for inst in partitions if inst.getMaster().getName() == master]
        size = block.getDieArea()
        scale = top.getDbUnitsPerMicron() / block.getDbUnitsPerMicron()
        abstract = copies[0].getMaster()
        if round(size.dx() * scale) != abstract.getWidth() or round(size.dy() * scale) != abstract.getHeight():
            sys.exit(f"{path} is {microns(block, size.dx()):.3f} x {microns(block, size.dy()):.3f} um, not the size of its abstract")
        shapes = list(block_shapes(block, [name for name in LAYERS if name in PARTITION_LAYERS]))
        for inst in copies:
            bounds = rectangle(inst.getBBox())
            if not touches(bounds, areas):
                continue
            for layer, box in placed(inst, shapes, (size.xMin(), size.yMin()), scale):
                if touches(box, areas):
                    layers[layer].add(box)
                    count += 1
            for name in LAYERS:
                if name in PARTITION_LAYERS:
                    layers[name].add(bounds, owned=True)

    # tables
    nearest = {"west": keepout[0] - die[0], "east": die[2] - keepout[2], "south": keepout[1] - die[1], "north": die[3] - keepout[3]}
    lines = [f"Free routing tracks over the process-monitor keep-out of {top.getName()}",
             f"top      {arguments.def_file}"]
    lines += [f"under    {master} {path}" for master, path in partition_files.items()]
    lines.append(f"keep-out {box_text(top, keepout)}, bands {arguments.band:g} um, {count} shapes near it")
    lines += [f"reserved {layer} {box_text(top, box)}" for layer, box in reserved]
    lines += ["A track is free over a span when no wire, via, supply wire, pin, blockage or cell geometry of the top or of a",
              "partition lies within the layer's spacing of a wire on it. The corridor runs from the keep-out's edge to the die",
              "edge. Partition outlines are closed on M1 to M6 in the first table and open in the second. The top's routing",
              "blockages above M4 reserve tracks for the SoC. They close no track, and reserved counts the free tracks that",
              "lie inside one over the whole span.", ""]
    header = (f"{'layer':<7}{'direction':<12}{'pitch':>7}{'across':>8}{'free':>6}{'band':>8}{'band':>8}"
              f"  {'near edge':<11}{'free':>6}{'reserved':>10}  {'far edge':<10}{'free':>6}")
    for owned in (True, False):
        lines.append("partition outlines closed on M1 to M6" if owned else "shapes only, partition outlines open")
        lines.append(header)
        details = []
        for name, layer in layers.items():
            edges = [key for key in layer.spans if key in nearest]
            edges.sort(key=lambda edge: nearest[edge])
            bands = [key for key in layer.spans if key.endswith(" band")]
            free = {key: layer.free(span, owned) for key, span in layer.spans.items()}
            band_text = [f"{edge.split()[0][0].upper()} {len(free[edge])}" for edge in bands]
            lines.append(f"{name:<7}{'horizontal' if layer.horizontal else 'vertical':<12}{microns(top, layer.pitch):>7.3f}"
                         f"{len(layer.tracks):>8}{len(free['keep-out']):>6}{band_text[0]:>8}{band_text[1]:>8}"
                         f"  {edges[0]:<11}{len(free[edges[0]]):>6}{len(layer.reserved_tracks(layer.spans[edges[0]], owned)):>10}"
                         f"  {edges[1]:<10}{len(free[edges[1]]):>6}")
            across = sorted(set(free[edges[0]]) & set(free["keep-out"]))
            axis = "y" if layer.horizontal else "x"
            details.append(f"{name} {edges[0]}: {len(free[edges[0]])} free from the keep-out's edge, {len(across)} of them across "
                           f"the whole keep-out, {len(free[edges[0] + ' half'])} from its centre line at {axis} um in "
                           f"{runs(top, free[edges[0] + ' half'], layer.pitch)}")
            kept = layer.reserved_tracks(layer.spans[edges[0] + " half"], owned)
            if kept:
                details.append(f"{name} {edges[0]}: {len(kept)} of the free tracks from the centre line are reserved, "
                               f"{runs(top, kept, layer.pitch)}")
        lines += [""] + details + [""]
    text = "\n".join(lines)
    with open(arguments.report, "w") as handle:
        handle.write(text + "\n")
    print(text)


run(main)
