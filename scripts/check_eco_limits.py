import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
parser.add_argument("--final", required=True, help="the DEF that it wrote")
parser.add_argument("--added", type=float, default=3.0, help="percent of the start's cells")
parser.add_argument("--moved", type=float, default=5.0, help="percent of the start's cells")
parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)", help="cells left out of the count")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  can't run: {error}")
        sys.exit(1)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"FAIL  can't run: {path} has no COMPONENTS section")
        sys.exit(1)
    found = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if re.match(args.physical, master):
            continue
        placed = PLACED.search(rest)
        if not placed:
            print(f"FAIL  can't run: {name} in {path} is not placed")
            sys.exit(1)
        found[name] = (master, placed.groups())
    if not found:
        print(f"FAIL  can't run: {path} holds no cells")
        sys.exit(1)
    return found


start = components(args.start)
final = components(args.final)
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
common = set(start) & set(final)
moved = sorted(name for name in common if start[name][1] != final[name][1])
resized = sorted(name for name in common if start[name][0] != final[name][0])
base = len(start)

print(f"ECO limits, {args.final} against {args.start}")
print(f"cells at the start {base}, added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
failed = 0
for label, names, limit in (("added", added, args.added), ("moved", moved, args.moved)):
    share = 100.0 * len(names) / base
    verdict = "PASS" if share <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  cells {label}: {len(names)}, {share:.3f}% of {base}, at most {limit:g}% {names[:5]}")
if removed:
    print(f"FAIL  cells removed: {len(removed)} {removed[:5]}")
    failed += 1
print(f"ECO limits: {'all passed' if not failed else f'{failed} failed'}")
sys.exit(1 if failed else 0)
