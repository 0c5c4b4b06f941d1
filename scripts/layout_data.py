import os
import re
import sys
import traceback

import odb

from check_common import Report  # noqa: F401, taken from here by the checks

# the specification's floorplan
KEEPOUT_SIZE = 40.0
KEEPOUT_AT = (0.35, 0.40)
KEEPOUT_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
CHANNEL_LIMIT = 12.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# an exception or a missing input ends the check as failed, never as passed
def run(main):
    try:
        main()
    except SystemExit as stop:
        print(f"FAIL  can't run: {stop}")
        sys.stdout.flush()
        os._exit(2)
    except Exception:
        traceback.print_exc()
        print("FAIL  can't run: the check stopped")
        sys.stdout.flush()
        os._exit(2)


def load_block(def_file, lefs):
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None:
        sys.exit(f"{def_file} could not be read")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def physical_only(master):
    return master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()) is not None


def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


def keepout_box(block):
    die = block.getDieArea()
    micron = block.getDbUnitsPerMicron()
    centre_x = die.xMin() + KEEPOUT_AT[0] * die.dx()
    centre_y = die.yMin() + KEEPOUT_AT[1] * die.dy()
    half = KEEPOUT_SIZE / 2 * micron
    return tuple(round(value) for value in (centre_x - half, centre_y - half, centre_x + half, centre_y + half))


def box_text(block, area):
    return "(%.3f, %.3f) to (%.3f, %.3f) um" % tuple(microns(block, value) for value in area)


# a via as one box a layer, since an array of cuts lies within its enclosures
via_outlines = {}


def via_boxes(via, at):
    key = (via.getObjectType(), via.getName())
    if key not in via_outlines:
        outline = {}
        for box in via.getBoxes():
            layer = box.getTechLayer().getName()
            known = outline.get(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            outline[layer] = (min(known[0], box.xMin()), min(known[1], box.yMin()),
                              max(known[2], box.xMax()), max(known[3], box.yMax()))
        via_outlines[key] = outline
    x, y = at
    for layer, box in via_outlines[key].items():
        yield layer, odb.Rect(box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def wire_boxes(wire):
    decoder = odb.dbWirePathItr()
    decoder.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while decoder.getNextPath(path):
        while decoder.getNextShape(shape):
            found = shape.shape
            if found.isVia():
                yield from via_boxes(found.getTechVia() or found.getVia(), found.getViaXY())
            else:
                # the decoder writes every shape into one object, so each is copied before the next
                yield found.getTechLayer().getName(), odb.Rect(found.xMin(), found.yMin(), found.xMax(), found.yMax())


def special_boxes(net):
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                yield from via_boxes(wire.getTechVia() or wire.getBlockVia(), wire.getViaXY())
            else:
                yield wire.getTechLayer().getName(), wire


def pin_boxes(term):
    for pin in term.getBPins():
        for box in pin.getBoxes():
            yield box.getTechLayer().getName(), box


# every shape of the block on the given layers, as (kind, owner, layer, box)
def shapes_on(block, layers):
    found = []
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "special"
        found += [(kind, net.getName(), layer, box) for layer, box in special_boxes(net) if layer in layers]
        wire = net.getWire()
        if wire is not None:
            found += [("wire", net.getName(), layer, box) for layer, box in wire_boxes(wire) if layer in layers]
    for term in block.getBTerms():
        found += [("pin", term.getName(), layer, box) for layer, box in pin_boxes(term) if layer in layers]
    return [(kind, owner, layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for kind, owner, layer, box in found]


def inside(shapes, area):
    return [(kind, owner, layer) for kind, owner, layer, box in shapes
            if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]]


def summary(found, limit=5):
    owners = sorted({f"{kind} {owner} on {layer}" for kind, owner, layer in found})
    return ", ".join(owners[:limit]) + (" and more" if len(owners) > limit else "")


# facing partitions with nothing between them, and the width of the channel that separates them
def partition_channels(block, partitions):
    found = []
    for index, one in enumerate(partitions):
        for other in partitions[index + 1:]:
            a, b = one.getBBox(), other.getBBox()
            gap_x = max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())
            gap_y = max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())
            if not (gap_x < 0 < gap_y or gap_y < 0 < gap_x):
                continue
            xs = sorted((min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())))
            ys = sorted((min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())))
            between = (xs[0], ys[0], xs[1], ys[1])
            if any(overlaps(third.getBBox(), between) for third in partitions if third not in (one, other)):
                continue
            found.append((one, other, microns(block, max(gap_x, gap_y))))
    return found


# the die edge nearest a pin, or None for an unplaced pin
def pin_edge(block, term):
    if term.getFirstPinPlacementStatus() == "NONE" or not term.getBPins():
        return None
    die = block.getDieArea()
    box = term.getBBox()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)
