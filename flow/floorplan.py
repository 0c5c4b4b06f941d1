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


def number(name):
    return float(setting(name))


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def snap_die(width, height):
    grid_x, grid_y = (float(word) for word in setting("DIE_GRID").split())
    return snap_up(width, grid_x), snap_up(height, grid_y)


def core_of(die):
    margin = number("CORE_MARGIN")
    return (margin, margin, die[0] - margin, die[1] - margin)


def partition_die(measure, macro_area, least_width, least_height):
    # a later full-layer revision keeps the outline of the first
    fixed = os.environ.get("DIE_SIZE", "").split()
    if fixed:
        return snap_die(*(float(word) for word in fixed))
    utilization = number("UTILIZATION") / 100
    growth = number("AREA_GROWTH") / 100
    aspect = number("ASPECT")
    margin = number("CORE_MARGIN")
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
    return snap_die(width + 2 * margin, height + 2 * margin)


def corner_keepout(die):
    size = number("KEEPOUT_SIZE")
    corner = setting("KEEPOUT_CORNER")
    x = die[0] - size if "east" in corner else 0.0
    y = die[1] - size if "north" in corner else 0.0
    return (x, y, x + size, y + size)


def middle_span(die):
    edge = setting("PIN_EDGE")
    length = die[0] if edge in ("south", "north") else die[1]
    span = number("PIN_SPAN")
    return {edge: ((1 - span) / 2 * length, (1 + span) / 2 * length)}


def macros_of(measure, master):
    return sorted((macro for macro in measure["macros"] if macro["master"] == master), key=lambda macro: macro["name"])


def bank_pairs(measure, site):
    # banks b and b + 4 face each other across the channel of their x interpolation, and pairs 0 and 2
    # share the west column, whose channel also takes their y interpolation
    pattern = re.compile(setting("BANK_PATTERN"))
    channel = number("BANK_CHANNEL")
    halo = number("MACRO_HALO")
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
    least_width = 4 * width + 2 * channel + number("MACRO_BACK_GAP") + number("KEEPOUT_SIZE") + 2 * halo
    least_height = 2 * height + number("SOUTH_BAND")
    die = partition_die(measure, 8 * width * height, least_width, least_height)
    x0, y0, x1, y1 = core_of(die)
    top = snap_down(y1 - height, site["height"], y0)
    bottom = snap_down(top - height, site["height"], y0)
    places = {}
    left = x0
    for lower, upper in ((0, 2), (1, 3)):
        right = snap_up(left + width + channel, site["width"], x0)
        for bank, y in ((lower, bottom), (upper, top)):
            places[banks[bank]["name"]] = (left, y, "MY")
            places[banks[bank + 4]["name"]] = (right, y, "R0")
        # the next pair's west bank stands back to back with this pair's east bank, as far apart as the
        # wide-metal spacing of their M4 obstructions asks
        left = snap_up(right + width + number("MACRO_BACK_GAP"), site["width"], x0)
    return {"die": die, "macros": places, "keepout": corner_keepout(die), "spans": middle_span(die),
            "macro_area": 8 * width * height}


def no_macros(measure, site):
    if measure["macros"]:
        sys.exit("floorplan: this level expects no macros")
    die = partition_die(measure, 0.0, 0.0, 0.0)
    return {"die": die, "macros": {}, "keepout": None, "spans": middle_span(die), "macro_area": 0.0}


def top_level(measure, site):
    # the four tiles form a 2x2 cluster whose inner corners and channels make up the keep-out, the south
    # strip lies under it and the classifier north of it, and the line buffers stand in facing pairs at the
    # north-east with their pins toward the window logic
    tiles = macros_of(measure, setting("TILE_MASTER"))
    classifier = macros_of(measure, setting("CLASSIFIER_MASTER"))[0]
    buffers = macros_of(measure, setting("LINE_BUFFER_MASTER"))
    if len(tiles) != 4 or len(buffers) != 4:
        sys.exit(f"floorplan: {len(tiles)} tiles and {len(buffers)} line buffers found, 4 of each expected")
    margin = number("CORE_MARGIN")
    channel = number("TILE_CHANNEL")
    column_channel = number("TILE_COLUMN_CHANNEL")
    strip = number("SOUTH_STRIP")
    class_channel = number("CLASS_CHANNEL")
    north = number("NORTH_MARGIN")
    west = number("WEST_MARGIN")
    east = number("EAST_LOGIC")
    buffer_channel = number("BUFFER_CHANNEL")
    at_x, at_y = (float(word) for word in setting("KEEPOUT_AT").split())
    keepout = number("KEEPOUT")
    least_aspect, most_aspect = (float(word) for word in setting("ASPECT").split())
    tile_width, tile_height = tiles[0]["width"], tiles[0]["height"]
    buffer_width, buffer_height = buffers[0]["width"], buffers[0]["height"]
    class_height = classifier["height"]
    buffer_block = 4 * buffer_width + 2 * buffer_channel

    south_half = margin + strip + tile_height + channel / 2
    north_half = tile_height + channel / 2 + class_channel + class_height + north + margin
    height = max(south_half / at_y, north_half / (1 - at_y))
    west_half = margin + west + tile_width + column_channel / 2
    east_half = tile_width + column_channel / 2 + east + buffer_block + margin
    width = max(least_aspect * height, west_half / at_x, east_half / (1 - at_x))
    if width > most_aspect * height:
        sys.exit(f"floorplan: die {width:.1f} x {height:.1f} um is wider than the aspect allows")
    die = snap_die(width, height)
    x0, y0, x1, y1 = core_of(die)

    centre_x = snap_down(at_x * die[0], site["width"])
    centre_y = snap_down(at_y * die[1], site["height"])
    near_x = snap_down(centre_x - column_channel / 2 - tile_width, site["width"])
    far_x = snap_up(centre_x + column_channel / 2, site["width"])
    near_y = snap_down(centre_y - channel / 2 - tile_height, site["height"])
    far_y = snap_up(centre_y + channel / 2, site["height"])
    places = {}
    corners = ((near_x, near_y), (far_x, near_y), (near_x, far_y), (far_x, far_y))
    for tile, (x, y), orient in zip(tiles, corners, setting("TILE_ORIENTS").split()):
        places[tile["name"]] = (x, y, orient)
    class_y = snap_up(far_y + tile_height + class_channel, site["height"])
    class_x = snap_down(centre_x - classifier["width"] / 2, site["width"])
    places[classifier["name"]] = (class_x, class_y, "R0")

    top = snap_down(y1 - buffer_height, site["height"])
    buffer_places = []
    left = 0.0
    for pair in (buffers[0:2], buffers[2:4]):
        right = snap_up(left + buffer_width + buffer_channel, site["width"])
        buffer_places += [(pair[0], left, "MY"), (pair[1], right, "R0")]
        left = snap_up(right + buffer_width + number("MACRO_BACK_GAP"), site["width"])
    shift = snap_down(x1 - (right + buffer_width), site["width"])
    for buffer, x, orient in buffer_places:
        places[buffer["name"]] = (shift + x, top, orient)

    half = keepout / 2
    cluster_east = far_x + tile_width
    spans = {
        "west": (far_y + tile_height, y1),
        "east": (y0, top),
        "south": (cluster_east, x1),
        "south-west": (x0, cluster_east),
        "north": (x0, shift),
    }
    # the input stage's region spans the west pins, from the core's west edge to the given width
    regions = {}
    if setting("INPUT_STAGE", ""):
        region_east = snap_down(x0 + number("INPUT_STAGE_WIDTH"), site["width"])
        region_south = snap_up(far_y + tile_height + channel / 2, site["height"])
        if region_east > class_x - number("MACRO_HALO"):
            sys.exit("floorplan: the input stage's region reaches the classifier")
        regions[setting("INPUT_STAGE")] = (x0, region_south, region_east, y1)
    # the ensemble sum's region stands against the cluster's east face, under the line buffers and toward the
    # output stage, since its operands from the four tiles would meet in the keep-out
    if setting("SUM_STAGE", ""):
        width, height = (float(word) for word in setting("SUM_STAGE_SIZE").split())
        halo = number("MACRO_HALO")
        region_west = snap_up(cluster_east + halo, site["width"])
        region_north = snap_down(top - halo, site["height"])
        regions[setting("SUM_STAGE")] = (region_west, snap_down(region_north - height, site["height"]),
                                         snap_up(region_west + width, site["width"]), region_north)

    macro_area = sum(macro["width"] * macro["height"] for macro in measure["macros"])
    return {"die": die, "macros": places, "keepout": (centre_x - half, centre_y - half, centre_x + half, centre_y + half),
            "spans": spans, "macro_area": macro_area, "regions": regions}


PLANS = {"bank_pairs": bank_pairs, "none": no_macros, "top": top_level}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_places(measure, die, spans):
    sides = [word.split(":") for word in setting("PIN_SIDES").split()]
    layers = dict(word.split(":") for word in setting("PIN_LAYERS").split())
    offset, pitch = (float(word) for word in setting("PIN_TRACKS").split())
    order = setting("PIN_ORDER").split()
    spread = os.environ.get("PIN_SPREAD", "").split()
    by_edge = {}
    for port in measure["ports"]:
        name = port["name"]
        edge = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            sys.exit(f"floorplan: PIN_SIDES gives no edge for {name}")
        rank = next((index for index, pattern in enumerate(order) if fnmatch.fnmatchcase(name, pattern)), None)
        if rank is None:
            sys.exit(f"floorplan: PIN_ORDER leaves out {name}")
        by_edge.setdefault(edge, []).append((rank, natural(name), name))
    places = []
    for edge, pins in by_edge.items():
        pins.sort()
        names = [name for _, _, name in pins]
        # pins of PIN_SPREAD go in groups by bit, spread evenly over the edge, and the others fill the gaps in order
        spread_names = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in spread)]
        if spread_names:
            groups = {}
            for name in spread_names:
                groups.setdefault(natural(name)[-2], []).append(name)
            others = iter(name for name in names if name not in spread_names)
            slots = [None] * len(names)
            keys = sorted(groups)
            for index, key in enumerate(keys):
                first = round((index + 0.5) * len(names) / len(keys) - len(groups[key]) / 2)
                for offset_in_group, name in enumerate(groups[key]):
                    if slots[first + offset_in_group] is not None:
                        sys.exit(f"floorplan: too many spread pins on the {edge} edge")
                    slots[first + offset_in_group] = name
            names = [slot if slot is not None else next(others) for slot in slots]
        start, end = spans[edge]
        step = max(pitch, math.floor((end - start) / len(names) / pitch) * pitch)
        for index, name in enumerate(names):
            along = snap_down(start + (index + 0.5) * step, pitch, offset)
            side = edge.split("-")[0]
            x, y = {"south": (along, 0.0), "north": (along, die[1]), "west": (0.0, along), "east": (die[0], along)}[side]
            places.append((name, layers[side], x, y))
    return places


def main():
    measure_file, plan_file = sys.argv[1:3]
    with open(measure_file) as handle:
        measure = json.load(handle)
    plan = PLANS[setting("MACRO_PLAN")](measure, measure["site"])
    die = plan["die"]
    core = core_of(die)

    lines = [
        f"set die_area {{0.000 0.000 {die[0]:.3f} {die[1]:.3f}}}",
        f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "set macro_places [dict create]",
    ]
    for name, (x, y, orient) in sorted(plan["macros"].items()):
        lines.append(f"dict set macro_places {{{name}}} {{{x:.3f} {y:.3f} {orient}}}")
    if plan["keepout"]:
        lines.append("set keepout {%.3f %.3f %.3f %.3f}" % plan["keepout"])
    else:
        lines.append("set keepout {}")
    lines.append("set regions [dict create]")
    for name, box in sorted(plan.get("regions", {}).items()):
        lines.append("dict set regions {%s} {%.3f %.3f %.3f %.3f}" % (name, *box))
    lines.append("set pin_places {}")
    for name, layer, x, y in pin_places(measure, die, plan["spans"]):
        lines.append(f"lappend pin_places {{{{{name}}} {layer} {x:.3f} {y:.3f}}}")

    free = (core[2] - core[0]) * (core[3] - core[1]) - plan["macro_area"]
    utilization = 100 * (measure["cell_area"] + measure["scan_growth"]) / free
    lines.append(f"# die {die[0]:.3f} x {die[1]:.3f} um, scan netlist at {utilization:.1f}% of the free core")
    with open(plan_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
