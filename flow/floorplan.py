import fnmatch
import json
import math
import os
import re
import sys


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan: setting {name} is missing")
    return value


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def core_size(measure, macro_area, least_width, least_height):
    utilization = float(setting("UTILIZATION")) / 100
    growth = float(setting("AREA_GROWTH")) / 100
    aspect = float(setting("ASPECT"))
    cells = (measure["cell_area"] + measure["scan_growth"]) * (1 + growth)
    area = cells / utilization + macro_area
    height = math.sqrt(area / aspect)
    width = aspect * height
    if width < least_width:
        width = least_width
        height = area / width
    if height < least_height:
        height = least_height
        width = max(width, area / height)
    return width, height


def bank_pairs(measure, site):
    # Banks b and b + 4 face each other across the channel of their x interpolation.
    # Pairs 0 and 2 share the west column, whose channel also takes their y interpolation.
    pattern = re.compile(setting("BANK_PATTERN"))
    channel = float(setting("BANK_CHANNEL"))
    halo = float(setting("MACRO_HALO"))
    corner = float(setting("KEEPOUT_SIZE"))
    south_band = float(setting("SOUTH_BAND"))
    banks = {}
    for macro in measure["macros"]:
        found = pattern.search(macro["name"])
        if not found:
            sys.exit(f"floorplan: macro {macro['name']} is no bank")
        banks[int(found.group(1))] = macro
    if sorted(banks) != list(range(8)):
        sys.exit(f"floorplan: banks found {sorted(banks)}, expected 0 to 7")
    width = banks[0]["width"]
    height = banks[0]["height"]
    block_width = 4 * width + 2 * channel
    least_width = block_width + corner + 2 * halo
    least_height = 2 * height + south_band
    macro_area = 8 * width * height

    def place(core):
        x0, y0, x1, y1 = core
        top = snap_down(y1 - height, site["height"], y0)
        bottom = snap_down(top - height, site["height"], y0)
        columns = {}
        left = x0
        for lower, upper in ((0, 2), (1, 3)):
            right = snap_up(left + width + channel, site["width"], x0)
            for bank, y in ((lower, bottom), (upper, top)):
                columns[bank] = (left, y, "MY")
                columns[bank + 4] = (right, y, "R0")
            left = snap_up(right + width, site["width"], x0)
        return {banks[bank]["name"]: place for bank, place in columns.items()}

    return macro_area, least_width, least_height, place


def no_macros(measure, site):
    if measure["macros"]:
        sys.exit("floorplan: this level expects no macros")
    return 0.0, 0.0, 0.0, lambda core: {}


PLANS = {"bank_pairs": bank_pairs, "none": no_macros}


def pin_places(measure, die, site):
    edge = setting("PIN_EDGE")
    layer = setting("PIN_LAYER")
    offset, pitch = (float(word) for word in setting("PIN_TRACKS").split())
    span = float(setting("PIN_SPAN"))
    order = setting("PIN_ORDER").split()
    bits = [port["name"] for port in measure["ports"]]
    ordered = []
    for pattern in order:
        group = [name for name in bits if fnmatch.fnmatchcase(name, pattern) and name not in ordered]
        group.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        ordered.extend(group)
    missing = [name for name in bits if name not in ordered]
    if missing:
        sys.exit(f"floorplan: PIN_ORDER leaves out {missing}")
    x0, y0, x1, y1 = die
    length = (x1 - x0) if edge in ("south", "north") else (y1 - y0)
    start = (1 - span) / 2 * length
    step = max(pitch, math.floor(span * length / len(ordered) / pitch) * pitch)
    places = []
    for index, name in enumerate(ordered):
        along = snap_down(start + index * step, pitch, offset)
        if edge == "south":
            places.append((name, layer, x0 + along, y0))
        elif edge == "north":
            places.append((name, layer, x0 + along, y1))
        elif edge == "west":
            places.append((name, layer, x0, y0 + along))
        else:
            places.append((name, layer, x1, y0 + along))
    return places


def main():
    measure_file, plan_file = sys.argv[1:3]
    with open(measure_file) as handle:
        measure = json.load(handle)
    site = measure["site"]
    margin = float(setting("CORE_MARGIN"))
    grid_x, grid_y = (float(word) for word in setting("DIE_GRID").split())

    macro_area, least_width, least_height, place = PLANS[setting("MACRO_PLAN")](measure, site)
    width, height = core_size(measure, macro_area, least_width, least_height)
    die = (0.0, 0.0, snap_up(width + 2 * margin, grid_x), snap_up(height + 2 * margin, grid_y))
    core = (margin, margin, die[2] - margin, die[3] - margin)
    macros = place(core)

    lines = [
        f"set die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}",
        f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "set macro_places [dict create]",
    ]
    for name, (x, y, orient) in sorted(macros.items()):
        lines.append(f"dict set macro_places {{{name}}} {{{x:.3f} {y:.3f} {orient}}}")

    size = float(os.environ.get("KEEPOUT_SIZE", "0"))
    corner = os.environ.get("KEEPOUT_CORNER", "")
    if size > 0:
        x = die[2] - size if "east" in corner else die[0]
        y = die[3] - size if "north" in corner else die[1]
        lines.append(f"set keepout {{{x:.3f} {y:.3f} {x + size:.3f} {y + size:.3f}}}")
    else:
        lines.append("set keepout {}")

    lines.append("set pin_places {}")
    for name, layer, x, y in pin_places(measure, die, site):
        lines.append(f"lappend pin_places {{{{{name}}} {layer} {x:.3f} {y:.3f}}}")

    utilization = 100 * (measure["cell_area"] + measure["scan_growth"]) / (
        (core[2] - core[0]) * (core[3] - core[1]) - macro_area)
    lines.append(f"# die {die[2]:.3f} x {die[3]:.3f} um, scan netlist at {utilization:.1f}% of the free core")
    with open(plan_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
