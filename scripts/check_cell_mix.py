#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# the specification's cell mix, in percent of the standard cells of a level
SLVT_LIMIT = 32.0
SLVT_GOAL_A0 = 15.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def stop(message):
    print(f"FAIL  can't run: {message}")
    sys.exit(2)


def module_body(text, name):
    found = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        stop(f"the netlist has no module {name}")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    path = Path(arguments.netlist)
    if not path.is_file():
        stop(f"{path} is missing")

    body = module_body(path.read_text(), arguments.level)
    flavours = Counter()
    physical = 0
    others = Counter()
    for cell, _ in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        found = STANDARD_CELL.match(cell)
        if not found:
            others[cell] += 1
        elif PHYSICAL_CELL.match(cell):
            physical += 1
        else:
            flavours[found.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        stop(f"no standard cell found in {arguments.level}")

    print(f"cell mix of {arguments.level} ({path})")
    print("flavour   cells   share")
    for flavour, label in FLAVOURS.items():
        print(f"{label:<7} {flavours[flavour]:7d}  {100 * flavours[flavour] / total:5.1f}%")
    print(f"{physical} taps, fill and decap cells left out, and {sum(others.values())} macro and partition instances "
          f"({', '.join(sorted(others)) or 'none'})")

    share = 100 * flavours["SL"] / total
    good = share <= SLVT_LIMIT
    print(f"{'PASS' if good else 'FAIL'}  slvt share: {share:.1f}% of {total} standard cells, limit {SLVT_LIMIT:g}%")
    print(f"GOAL  slvt share: {share:.1f}% against the A0 goal of at most {SLVT_GOAL_A0:g}%, "
          f"{'met' if share <= SLVT_GOAL_A0 else 'missed'}")
    return 0 if good else 1


sys.exit(main())
