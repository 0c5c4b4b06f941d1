import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import Report, load_block, microns, pin_boxes, run, special_boxes, wire_boxes

SETTINGS = ("CORRIDOR_LAYER", "CORRIDOR_SIGNALS", "CORRIDOR_TILE", "CORRIDOR_STACK_LAYERS", "CORRIDOR_STACK_LENGTH")


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def text_of(block, box):
    return "x %.3f to %.3f um, y %.3f to %.3f um" % tuple(microns(block, value) for value in (box[0], box[2], box[1], box[3]))


def settings(path):
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = {}
    for name in SETTINGS:
        match = re.search(rf"^{name}\s*=(.*)$", text, re.M)
        if not match or not match.group(1).split():
            sys.exit(f"{path} sets no {name}")
        found[name] = match.group(1).split()
    try:
        found["CORRIDOR_SIGNALS"] = int(found["CORRIDOR_SIGNALS"][0])
        found["CORRIDOR_STACK_LENGTH"] = float(found["CORRIDOR_STACK_LENGTH"][0])
    except ValueError as error:
        sys.exit(f"{path}: {error}")
    return found


# The reader takes a DEF cut short without a word, and ends the whole process on a line it cannot parse. So the
# end is looked for first, and a child process reads the layout once before this one does.
def readable(path, lefs):
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    with open(path, "rb") as handle:
        handle.seek(max(os.path.getsize(path) - 4096, 0))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        sys.exit(f"{path} does not end with END DESIGN")
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        try:
            load_block(path, lefs)
        except BaseException:
            os._exit(1)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    if status != 0:
        sys.exit(f"{path} could not be read")


# the keep-out is the placement blockage that the floorplan also obstructs for routing
def keepout_of(block):
    obstructed = {rectangle(obstruction.getBBox()) for obstruction in block.getObstructions()}
    found = [rectangle(blockage.getBBox()) for blockage in block.getBlockages() if rectangle(blockage.getBBox()) in obstructed]
    if len(found) != 1:
        sys.exit(f"{len(found)} placement blockages with routing obstructions over them, one keep-out expected")
    return found[0]


# a master's shapes on the layers where its instance stands
def cell_shapes(inst, layers):
    master = inst.getMaster()
    found = [(box.getTechLayer().getName(), rectangle(box)) for box in master.getObstructions() if box.getTechLayer() is not None]
    for term in master.getMTerms():
        for pin in term.getMPins():
            found += [(box.getTechLayer().getName(), rectangle(box)) for box in pin.getGeometry() if box.getTechLayer() is not None]
    found = [(layer, box) for layer, box in found if layer in layers]
    if not found:
        return []
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"{inst.getName()} is placed {orient}, which the check does not map")
    bounds = rectangle(inst.getBBox())
    width, height = master.getWidth(), master.getHeight()
    placed = []
    for layer, box in found:
        xs, ys = [box[0], box[2]], [box[1], box[3]]
        if orient in ("MY", "R180"):
            xs = [width - xs[1], width - xs[0]]
        if orient in ("MX", "R180"):
            ys = [height - ys[1], height - ys[0]]
        placed.append((layer, (bounds[0] + xs[0], bounds[1] + ys[0], bounds[0] + xs[1], bounds[1] + ys[1])))
    return placed


# rectangles of the hand-off abstract by layer, in the database's units from the die's origin
def abstract_shapes(path, units, origin):
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    shapes = []
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["LAYER"]:
                if len(words) != 3 or words[2] != ";":
                    sys.exit(f"{path} line {number} is not read: {line.strip()}")
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 6 or words[5] != ";" or layer is None:
                    sys.exit(f"{path} line {number} is not read: {line.strip()}")
                try:
                    corners = [round(float(value) * units) for value in words[1:5]]
                except ValueError:
                    sys.exit(f"{path} line {number} is not read: {line.strip()}")
                shapes.append((layer, (corners[0] + origin[0], corners[1] + origin[1],
                                       corners[2] + origin[0], corners[3] + origin[1])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                sys.exit(f"{path} line {number}: {words[0]} is not read")
    if not shapes:
        sys.exit(f"{path} holds no rectangle")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the top's make settings, for the corridor's size")
    parser.add_argument("--handoff", help="the hand-off abstract of the same layout, which must leave the corridor free")
    arguments = parser.parse_args()
    values = settings(arguments.settings)
    readable(arguments.def_file, arguments.lef)
    block = load_block(arguments.def_file, arguments.lef)
    report = Report(f"process-monitor corridor of {block.getName()}")
    print(f"layout    {arguments.def_file}")
    keepout = keepout_of(block)
    print(f"keep-out  {text_of(block, keepout)}")

    # the size that the settings give
    micron = block.getDbUnitsPerMicron()
    name = values["CORRIDOR_LAYER"][0]
    layer = block.getTech().findLayer(name)
    if layer is None or layer.getDirection() != "VERTICAL":
        sys.exit(f"{name} is no vertical routing layer")
    grid = block.findTrackGrid(layer)
    tracks = sorted(set(grid.getGridX())) if grid is not None else []
    if len(tracks) < 2:
        sys.exit(f"the DEF has no vertical tracks on {name}")
    pitch = tracks[1] - tracks[0]
    count = 2 * values["CORRIDOR_SIGNALS"] - 1
    width = count * pitch
    tile = block.findInst(values["CORRIDOR_TILE"][0])
    if tile is None:
        sys.exit(f"the DEF has no instance {values['CORRIDOR_TILE'][0]}")
    centre_y = (keepout[1] + keepout[3]) // 2
    half = round(values["CORRIDOR_STACK_LENGTH"] * micron / 2)
    die = rectangle(block.getDieArea())
    span = (die[1], centre_y + half) if tile.getBBox().yMax() <= centre_y else (centre_y - half, die[3])
    stack_span = (centre_y - half, centre_y + half)

    # obstructions of the corridor and of the stacks
    stack_layers = values["CORRIDOR_STACK_LAYERS"]
    found = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in [name] + stack_layers:
            found.setdefault(box.getTechLayer().getName(), []).append(rectangle(box))
    reserved = []
    corridor_x = None
    for layer_name, along in [(name, span)] + [(stack, stack_span) for stack in stack_layers]:
        boxes = found.get(layer_name, [])
        check = f"obstruction {layer_name}"
        expected = f"the settings give {microns(block, width):.3f} um over {count} {name} tracks, " \
                   f"from y {microns(block, along[0]):.3f} to {microns(block, along[1]):.3f} um"
        if len(boxes) != 1:
            report.judge(check, False, f"{'none' if not boxes else len(boxes)} in the DEF, one expected; {expected}")
            continue
        box = boxes[0]
        inside = [track for track in tracks if box[0] < track < box[2]]
        good = box[2] - box[0] == width and len(inside) == count and (box[1], box[3]) == along \
            and keepout[0] <= box[0] and box[2] <= keepout[2]
        if layer_name == name:
            corridor_x = (box[0], box[2])
        elif corridor_x is not None:
            good = good and (box[0], box[2]) == corridor_x
        report.judge(check, good, f"{text_of(block, box)}, {microns(block, box[2] - box[0]):.3f} um wide over {len(inside)} "
                                  f"{name} tracks; {expected}, inside the keep-out's x span and under the corridor")
        reserved.append((layer_name, box))
    if not reserved:
        report.finish()

    # top-level shapes in the reserved areas
    layers = {layer_name for layer_name, _ in reserved}
    intruders = {"wires": [], "special wires": [], "pins": [], "cells": []}
    for net in block.getNets():
        intruders["special wires"] += [(net.getName(), layer_name, rectangle(box)) for layer_name, box in special_boxes(net)
                                       if layer_name in layers]
        if net.getWire() is not None:
            intruders["wires"] += [(net.getName(), layer_name, rectangle(box)) for layer_name, box in wire_boxes(net.getWire())
                                   if layer_name in layers]
    for term in block.getBTerms():
        intruders["pins"] += [(term.getName(), layer_name, rectangle(box)) for layer_name, box in pin_boxes(term)
                              if layer_name in layers]
    for inst in block.getInsts():
        if any(overlaps(rectangle(inst.getBBox()), box) for _, box in reserved):
            intruders["cells"] += [(inst.getName(), layer_name, box) for layer_name, box in cell_shapes(inst, layers)]
    for kind, shapes in intruders.items():
        inside = sorted({f"{owner} on {layer_name}" for owner, layer_name, box in shapes
                         if any(layer_name == area_layer and overlaps(box, area) for area_layer, area in reserved)})
        report.judge(f"corridor {kind}", not inside, f"{len(inside)} top-level {kind} in the reserved areas {inside[:5]}")
    for layer_name, box in reserved:
        inside = [track for track in tracks if box[0] < track < box[2]] if layer_name == name else []
        report.note(f"reserved on {layer_name}: {text_of(block, box)}" + (f", {len(inside)} tracks" if inside else ""))

    # the hand-off abstract shows the corridor free
    if arguments.handoff:
        print(f"abstract  {arguments.handoff}")
        shapes = [(layer_name, box) for layer_name, box in abstract_shapes(arguments.handoff, micron, die)
                  if layer_name in layers]
        blocked = sorted({f"{layer_name} at {text_of(block, box)}" for layer_name, box in shapes
                          if any(layer_name == area_layer and overlaps(box, area) for area_layer, area in reserved)})
        report.judge("hand-off LEF", bool(shapes) and not blocked,
                     f"{len(blocked)} of its {len(shapes)} rectangles on {', '.join(sorted(layers))} lie in the reserved "
                     f"areas {blocked[:3]}")
    report.finish()


run(main)
