import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bloated", required=True, help="the writer's abstract with each layer in use blocked over the die")
parser.add_argument("--shapes", required=True, help="the writer's abstract with the shapes as they are")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the keep-out's and the corridor's blockages")
parser.add_argument("--tech", required=True, help="the technology LEF, for the layers' order and types")
parser.add_argument("--out", required=True)
args = parser.parse_args()

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
BLOCKAGE = re.compile(r"-\s+(PLACEMENT|LAYER\s+(\S+))\s[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def stop(message):
    sys.exit(f"handoff_lef: {message}")


# layers in order from the substrate up, with their types
def tech_layers(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                layers.setdefault(name, words[1].rstrip(";"))
                name = None
    if not layers:
        stop(f"{path} defines no layers")
    return layers


def def_blockages(path, lef_units):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nBLOCKAGES ")
    end = text.find("\nEND BLOCKAGES", start)
    if not units or start < 0 or end < 0:
        stop(f"{path} has no units or no BLOCKAGES section")
    scale = lef_units / int(units.group(1))
    placement, found = [], []
    for kind, layer, *corners in BLOCKAGE.findall(text[start:end]):
        box = tuple(round(int(value) * scale) for value in corners)
        if kind == "PLACEMENT":
            placement.append(box)
        else:
            found.append((layer, box))

    # The keep-out's routing blockages lie on its placement blockage. The others reserve tracks for the SoC's
    # wiring to the monitor, against the top's own router only.
    layers, reserved = {}, {}
    for layer, box in found:
        (layers if box in placement else reserved).setdefault(layer, []).append(box)
    if not placement or not layers:
        stop(f"{path} has no keep-out: {len(placement)} placement and {len(layers)} layer blockages on it")
    return placement, layers, reserved


def lef_units(lines):
    for line in lines:
        found = re.match(r"^\s*DATABASE MICRONS (\d+)\s*;", line)
        if found:
            return int(found.group(1))
    stop("the abstract gives no DATABASE MICRONS")


# boxes of the OBS section by layer, and the lines where it starts and ends
def obstructions(lines, units):
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        stop(f"the abstract has {len(starts)} OBS sections, one expected")
    layers = {}
    layer = None
    for index in range(starts[0] + 1, len(lines)):
        line = lines[index]
        if line.strip() == "END":
            return layers, starts[0], index
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
            continue
        found = RECT.match(line)
        if found and layer:
            layers[layer].append(tuple(round(float(value) * units) for value in found.groups()))
            continue
        stop(f"line {index + 1} of the OBS section is not read: {line.strip()}")
    stop("the OBS section has no END")


def within(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


# what is left of box outside area, in up to four boxes
def cut(box, area):
    if not overlaps(box, area):
        return [box]
    left, bottom, right, top = box
    pieces = []
    if bottom < area[1]:
        pieces.append((left, bottom, right, area[1]))
    if area[3] < top:
        pieces.append((left, area[3], right, top))
    low, high = max(bottom, area[1]), min(top, area[3])
    if left < area[0]:
        pieces.append((left, low, area[0], high))
    if area[2] < right:
        pieces.append((area[2], low, right, high))
    return pieces


def number(value, units):
    digits = len(str(units)) - 1
    return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")


def main():
    tech = tech_layers(args.tech)
    order = list(tech)
    with open(args.bloated) as handle:
        lines = handle.read().splitlines()
    units = lef_units(lines)
    bloated, first, last = obstructions(lines, units)
    keepout, blocked, reserved = def_blockages(args.def_file, units)

    # The layers with a routing blockage in the keep-out, the cuts next to them and the cell layers, which its
    # placement blockage keeps out, stay free there. The others show their exact shapes over it.
    free = set(blocked)
    for index, name in enumerate(order):
        neighbours = set(order[max(index - 1, 0):index + 2])
        if tech[name] not in ("ROUTING", "CUT") or (tech[name] == "CUT" and neighbours & set(blocked)):
            free.add(name)
    unknown = sorted(set(bloated) - set(tech))
    if unknown:
        stop(f"layers {unknown} of the abstract are not in {args.tech}")

    # The layers that the keep-out leaves to the top show their exact shapes over the whole die, so that the SoC sees
    # the free tracks into the keep-out and from it to the edges. The others are blocked whole but for the keep-out.
    exact = {name for name in order if tech[name] in ("ROUTING", "CUT") and name not in free}
    hidden = sorted(set(reserved) - exact)
    if hidden:
        stop(f"tracks are reserved on {hidden}, which the abstract blocks whole")

    layers = {}
    for layer, boxes in bloated.items():
        if layer in exact:
            continue
        for area in keepout + blocked.get(layer, []):
            boxes = [piece for box in boxes for piece in cut(box, area)]
        layers[layer] = boxes

    # exact shapes, read as the file streams, since the cell layers run to tens of megabytes
    kept, opened = {}, {}
    with open(args.shapes) as handle:
        inside = False
        layer = None
        for line_number, line in enumerate(handle, 1):
            if not inside:
                inside = line.strip() == "OBS"
                continue
            if line.strip() == "END":
                break
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                continue
            found = RECT.match(line)
            if not found or layer is None:
                stop(f"line {line_number} of {args.shapes} is not read: {line.strip()}")
            if layer not in exact:
                continue
            box = tuple(round(float(value) * units) for value in found.groups())
            # the writer gives the reserved tracks' blockages as shapes, which would close them to the SoC
            if any(within(box, area) for area in reserved.get(layer, [])):
                opened[layer] = opened.get(layer, 0) + 1
                continue
            layers.setdefault(layer, []).append(box)
            kept[layer] = kept.get(layer, 0) + 1
    if not inside:
        stop(f"{args.shapes} has no OBS section")

    section = ["  OBS"]
    for layer in sorted(layers, key=order.index):
        if not layers[layer]:
            continue
        section.append(f"    LAYER {layer} ;")
        section += [f"     RECT  {' '.join(number(value, units) for value in box)} ;" for box in layers[layer]]
    section.append("  END")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:first] + section + lines[last + 1:]) + "\n")
    counts = ", ".join(f"{layer} {len(layers[layer])}" for layer in sorted(layers, key=order.index) if layers[layer])
    print(f"handoff_lef: keep-out {len(keepout)} box, free of {', '.join(sorted(free & set(bloated), key=order.index))}; "
          f"exact shapes over the die {kept}; reserved blockages left out {opened}; obstructions by layer {counts}")


main()
