import argparse
import fnmatch
import os
import re
import sys
import tomllib

from check_common import Report

# edges of the interfaces in the integration notes, and of the other signal pins in PIN_SIDES
INTERFACES = [("pixel input", ["in_*"], "west"), ("pixel output", ["out_*"], "east"),
              ("AHB and irq", ["ahb_*", "irq"], "south")]
OTHERS = "clocks, resets, test and scan"
KEEPOUT_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CantRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CantRun(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []


# Any statement that this reader does not know stops the check.
class LefReader:
    PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL")

    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                self.tokens.append((word, number))
        self.position = 0
        self.units = None
        self.macros = {}

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CantRun(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                return words + [word[:-1]]
            words.append(word)

    def number(self, word):
        try:
            value = float(word) * self.units
        except (TypeError, ValueError):
            self.fail(f"{word!r} is not a number")
        return round(value)

    def boxes(self, words):
        if words[:1] == ["MASK"]:
            words = words[2:]
        values = [self.number(word) for word in words]
        if len(values) < 4 or len(values) % 2:
            self.fail(f"a shape of {len(values)} coordinates")
        xs, ys = values[0::2], values[1::2]
        return (min(xs), min(ys), max(xs), max(ys))

    # LAYER and RECT statements up to END, as (layer, box)
    def shapes(self):
        found = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return found
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None or self.units is None:
                    self.fail(f"{word} before its LAYER or before the units")
                found.append((layer, self.boxes(words)))
            elif word == "CLASS":
                continue
            else:
                self.fail(f"{word} is not read in a PORT or OBS")

    def pin(self, macro):
        name = self.next()
        pin = {"use": "SIGNAL", "shapes": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"PIN {name} ends under another name")
                macro.pins[name] = pin
                return
            if word == "PORT":
                pin["shapes"] += self.shapes()
            elif word in self.PIN_STATEMENTS:
                words = self.statement()
                if word == "USE":
                    pin["use"] = words[0]
            else:
                self.fail(f"{word} is not read in PIN {name}")

    def macro(self):
        macro = Macro(self.next())
        while True:
            word = self.next()
            if word == "END":
                if self.next() != macro.name:
                    self.fail(f"MACRO {macro.name} ends under another name")
                self.macros[macro.name] = macro
                return
            if word == "PIN":
                self.pin(macro)
            elif word == "OBS":
                macro.obstructions += self.shapes()
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"SIZE {' '.join(words)}")
                macro.size = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                macro.origin = (self.number(words[0]), self.number(words[1]))
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                self.statement()
            else:
                self.fail(f"{word} is not read in MACRO {macro.name}")

    def read(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                while (word := self.next()) != "END":
                    words = self.statement()
                    if word == "DATABASE" and words[0] == "MICRONS":
                        self.units = int(words[1])
                if self.next() != "UNITS":
                    self.fail("UNITS ends under another name")
            elif word == "MACRO":
                if self.units is None:
                    self.fail("MACRO before the units")
                self.macro()
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END of what")
                return self
            else:
                self.fail(f"{word} is not read")
        self.fail("no END LIBRARY")


# die, units and the keep-out's blockages of the routed DEF
def read_def(path, lef_units):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        raise CantRun(f"{path} gives no DESIGN, UNITS or rectangular DIEAREA")
    scale = lef_units / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())
    start = text.find("\nBLOCKAGES ")
    end = text.find("\nEND BLOCKAGES", start)
    if start < 0 or end < 0:
        raise CantRun(f"{path} has no BLOCKAGES section")
    placement, layers = [], {}
    pattern = r"-\s+(PLACEMENT|LAYER\s+(\S+))\s[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for kind, layer, *corners in re.findall(pattern, text[start:end]):
        box = tuple(round(int(value) * scale) for value in corners)
        if kind == "PLACEMENT":
            placement.append(box)
        else:
            layers.setdefault(layer, []).append(box)
    return design.group(1), die, placement, layers


# PIN_SIDES of a level's settings, continued lines joined
def pin_sides(path):
    text = read_text(path).replace("\\\n", " ")
    found = re.search(r"^PIN_SIDES\s*=(.*)$", text, re.M)
    if not found or not found.group(1).split():
        raise CantRun(f"{path} sets no PIN_SIDES")
    sides = []
    for word in found.group(1).split():
        pattern, _, edge = word.partition(":")
        edge = edge.split("-")[0]
        if edge not in ("west", "east", "south", "north"):
            raise CantRun(f"PIN_SIDES entry {word} names no edge")
        sides.append((pattern, edge))
    return sides


def feed_points(path):
    try:
        points = tomllib.loads(read_text(path))["power"]["sources"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise CantRun(f"{path} gives no power sources: {error}")
    layers = {point[0] for net in points.values() for point in net}
    if len(layers) != 1:
        raise CantRun(f"{path} feeds on {len(layers)} layers, one expected")
    return layers.pop(), points


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def microns(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(%s, %s) to (%s, %s) um" % tuple(microns(value, units) for value in box)


# edges of the die that a pin's shapes reach
def pin_edges(shapes, width, height):
    edges = set()
    for _, box in shapes:
        edges |= {edge for edge, reached in (("west", box[0] <= 0), ("east", box[2] >= width),
                                             ("south", box[1] <= 0), ("north", box[3] >= height)) if reached}
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same revision")
    parser.add_argument("--settings", required=True, help="the level's make settings, for PIN_SIDES")
    parser.add_argument("--bumps", required=True, help="the supply feed points, for the top supply layer")
    arguments = parser.parse_args()

    library = LefReader(arguments.lef).read()
    units = library.units
    design, die, placement, blocked = read_def(arguments.def_file, units)
    sides = pin_sides(arguments.settings)
    supply_layer, points = feed_points(arguments.bumps)
    report = Report(f"hand-off LEF of {design}")
    print(f"abstract  {arguments.lef}")
    if design not in library.macros:
        raise CantRun(f"{arguments.lef} holds no MACRO {design}, only {sorted(library.macros)}")
    macro = library.macros[design]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro.size or (0, 0)
    report.judge("size", size == (width, height) and macro.origin == (0, 0),
                 f"SIZE {microns(size[0], units)} x {microns(size[1], units)} um, origin "
                 f"({microns(macro.origin[0], units)}, {microns(macro.origin[1], units)}), die "
                 f"{microns(width, units)} x {microns(height, units)} um")

    # keep-out, in the macro's coordinates
    missing = [layer for layer in KEEPOUT_LAYERS if layer.startswith("M") and layer not in blocked]
    if not placement or missing:
        raise CantRun(f"{arguments.def_file} has {len(placement)} placement blockages and none on {missing}")
    areas = [(box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
             for box in placement + [box for layer in KEEPOUT_LAYERS for box in blocked.get(layer, [])]]
    print(f"keep-out  {box_text(areas[0], units)}, placement blockage and routing blockages on "
          f"{', '.join(layer for layer in KEEPOUT_LAYERS if layer in blocked)}")
    shapes = [("OBS", layer, box) for layer, box in macro.obstructions]
    shapes += [(f"PIN {name}", layer, box) for name, pin in macro.pins.items() for layer, box in pin["shapes"]]
    low = [shape for shape in shapes if shape[1] in KEEPOUT_LAYERS]
    inside = [(owner, layer, box) for owner, layer, box in low if any(overlaps(box, area) for area in areas)]
    examples = [f"{owner} on {layer} at {box_text(box, units)}" for owner, layer, box in inside[:3]]
    report.judge("keep-out", bool(low) and not inside,
                 f"{len(inside)} of {len(low)} OBS and PIN rectangles on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} "
                 f"overlap it {examples}")

    # pin sides
    signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    groups = {name: [] for name, _, _ in INTERFACES}
    groups[OTHERS] = []
    for name, pin in sorted(signals.items()):
        group, edge = next(((group, edge) for group, patterns, edge in INTERFACES
                            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), (OTHERS, None))
        if edge is None:
            edge = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(name, pattern)), "none")
        groups[group].append((name, edge, pin_edges(pin["shapes"], width, height)))
    for group, pins in groups.items():
        wrong = [f"{name} on {'+'.join(sorted(found)) or 'no edge'}, not {edge}" for name, edge, found in pins
                 if edge not in found]
        edges = sorted({edge for _, edge, _ in pins})
        report.judge(f"pin sides {group}", bool(pins) and not wrong,
                     f"{len(pins)} pins for the {', '.join(edges) or 'no'} edge, {len(wrong)} off it {wrong[:3]}")

    # supply pins on the layer of the feed points
    for net, use in SUPPLIES.items():
        pin = macro.pins.get(net)
        boxes = [box for layer, box in pin["shapes"] if layer == supply_layer] if pin else []
        fed = [point for point in points.get(net, [])
               if any(box[0] <= round(point[1] * units) - die[0] <= box[2]
                      and box[1] <= round(point[2] * units) - die[1] <= box[3] for box in boxes)]
        detail = (f"USE {pin['use']}, {len(boxes)} rectangles on {supply_layer}, {len(fed)} of "
                  f"{len(points.get(net, []))} feed points on them" if pin else "no PIN")
        report.judge(f"supply {net}", pin is not None and pin["use"] == use and boxes and points.get(net)
                     and len(fed) == len(points[net]), detail)
    report.finish()


if __name__ == "__main__":
    try:
        main()
    except CantRun as error:
        print(f"FAIL  can't run: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL  can't run: {type(error).__name__}: {error}")
        sys.exit(2)
