import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import (CHANNEL_LIMIT, KEEPOUT_AT, KEEPOUT_LAYERS, KEEPOUT_SIZE, Report, box_text, keepout_box,
                         inside, load_block, microns, overlaps, partition_channels, pin_edge, run, shapes_on, summary)

# the specification's outline and pin sides of the top
ASPECT = (1.2, 1.4)
PIN_SIDES = [("in_*", "west"), ("out_*", "east"), ("ahb_*", "south"), ("irq", "south")]


# the part of area that lies over inst, in the partition's own coordinates and database units
def into_partition(top, inst, area, partition):
    bounds = inst.getBBox()
    left, bottom = max(area[0], bounds.xMin()), max(area[1], bounds.yMin())
    right, upper = min(area[2], bounds.xMax()), min(area[3], bounds.yMax())
    if left >= right or bottom >= upper:
        return None
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"{inst.getName()} is placed {orient}, which the check does not map")
    xs = (left - bounds.xMin(), right - bounds.xMin())
    ys = (bottom - bounds.yMin(), upper - bounds.yMin())
    if orient in ("MY", "R180"):
        xs = (bounds.xMax() - right, bounds.xMax() - left)
    if orient in ("MX", "R180"):
        ys = (bounds.yMax() - upper, bounds.yMax() - bottom)
    die = partition.getDieArea()
    scale = partition.getDbUnitsPerMicron() / top.getDbUnitsPerMicron()
    return (die.xMin() + round(xs[0] * scale), die.yMin() + round(ys[0] * scale),
            die.xMin() + round(xs[1] * scale), die.yMin() + round(ys[1] * scale))


def judge_contents(report, owner, block, shapes, area, skip_masters=()):
    cells = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName() not in skip_masters and overlaps(inst.getBBox(), area)]
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), area)]
    shapes = inside(shapes, area)
    report.judge(f"keep-out cells of {owner}", not cells, f"{len(cells)} instances in {box_text(block, area)} {cells[:5]}")
    report.judge(f"keep-out rows of {owner}", not rows, f"{len(rows)} rows, and so rails, in the keep-out")
    report.judge(f"keep-out shapes of {owner}", not shapes,
                 f"{len(shapes)} shapes on M1 to M4 (wires, vias, pins, supply) {summary(shapes)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a partition's own database")
    arguments = parser.parse_args()
    top = load_block(arguments.def_file, arguments.lef)
    report = Report(f"outline of {top.getName()}")
    print(f"database  {arguments.def_file}")

    # die
    die = top.getDieArea()
    polygon = top.getDieAreaPolygon()
    rectangle = polygon.isRect()
    report.judge("die rectangle", rectangle, f"{len(polygon.getPoints()) - 1} corners")
    width, height = microns(top, die.dx()), microns(top, die.dy())
    aspect = width / height
    report.judge("die aspect", ASPECT[0] <= aspect <= ASPECT[1],
                 f"{width:.3f} x {height:.3f} um, aspect {aspect:.3f}, within {ASPECT[0]:g} to {ASPECT[1]:g}")

    # keep-out of the top's own objects
    area = keepout_box(top)
    print(f"keep-out  {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um centred at {KEEPOUT_AT[0]:.0%} and {KEEPOUT_AT[1]:.0%} "
          f"of the die, {box_text(top, area)}")
    partition_files = dict(entry.split("=", 1) for entry in arguments.partition)
    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() in partition_files]
    judge_contents(report, top.getName(), top, shapes_on(top, KEEPOUT_LAYERS), area, skip_masters=tuple(partition_files))

    # keep-out of each partition copy, read in the partition's own database
    blocks = {master: load_block(path, arguments.lef) for master, path in partition_files.items()}
    shapes = {master: shapes_on(block, KEEPOUT_LAYERS) for master, block in blocks.items()}
    for master, block in blocks.items():
        copies = [inst for inst in partitions if inst.getMaster().getName() == master]
        if not copies:
            sys.exit(f"the top has no instance of {master}")
        size = block.getDieArea()
        scale = top.getDbUnitsPerMicron() / block.getDbUnitsPerMicron()
        abstract = copies[0].getMaster()
        if round(size.dx() * scale) != abstract.getWidth() or round(size.dy() * scale) != abstract.getHeight():
            sys.exit(f"{partition_files[master]} is {microns(block, size.dx()):.3f} x {microns(block, size.dy()):.3f} um, "
                     f"not the size of its abstract")
    for inst in sorted(partitions, key=lambda inst: inst.getName()):
        block = blocks[inst.getMaster().getName()]
        region = into_partition(top, inst, area, block)
        if region is None:
            print(f"          {inst.getName()} lies clear of the keep-out")
            continue
        print(f"          {inst.getName()} ({inst.getOrient()}) covers {box_text(block, region)} of its {block.getName()}")
        judge_contents(report, inst.getName(), block, shapes[inst.getMaster().getName()], region)

    # channels between partitions
    for one, other, gap in partition_channels(top, partitions):
        report.judge(f"channel {one.getName()} {other.getName()}", gap <= CHANNEL_LIMIT,
                     f"{gap:.3f} um wide, at most {CHANNEL_LIMIT:g}")

    # pin sides
    wrong = []
    checked = 0
    for term in top.getBTerms():
        edge = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(term.getName(), pattern)), None)
        if edge is None:
            continue
        checked += 1
        found = pin_edge(top, term)
        if found != edge:
            wrong.append(f"{term.getName()} {found or 'unplaced'}, not {edge}")
    report.judge("pin sides", checked > 0 and not wrong,
                 f"{checked} pixel, AHB and interrupt pins, {len(wrong)} off their edge {wrong[:5]}")
    report.finish()


run(main)
