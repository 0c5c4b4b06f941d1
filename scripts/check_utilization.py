import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import Report, load_block, microns, physical_only, run

# the specification's targets, in percent of the core that macros leave free
TARGETS = {"lut_tile": 52.0, "classifier": 58.0}

# The target is a figure to reach, not a bound. The band is two points each way, about the growth of one
# repair round, so that a level counts as on target without being packed past what routes.
TOLERANCE = 2.0


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def clipped(block, box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return microns(block, max(width, 0)) * microns(block, max(height, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.level not in TARGETS:
        sys.exit(f"{arguments.level} has no utilization target")
    target = TARGETS[arguments.level]

    block = load_block(arguments.def_file, arguments.lef)
    report = Report(f"utilization of {arguments.level}")
    core = block.getCoreArea()
    cells = 0.0
    left_out = 0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += clipped(block, inst.getBBox(), core)
        elif physical_only(master):
            left_out += 1
        else:
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    free = area(block, core) - macro_area
    if free <= 0:
        sys.exit("the macros cover the whole core")
    utilization = 100 * cells / free
    off = utilization - target

    print(f"database         {arguments.def_file}")
    print(f"core             {area(block, core):.1f} um2")
    print(f"macros           {macro_area:.1f} um2")
    print(f"free core        {free:.1f} um2")
    print(f"standard cells   {cells:.1f} um2, {left_out} taps, fill and decap cells left out")
    report.judge("utilization", abs(off) <= TOLERANCE,
                 f"{utilization:.1f}% against the target of {target:g}%, {off:+.1f} points, "
                 f"accepted within {TOLERANCE:g} points either way")
    report.finish()


run(main)
