import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the good hand-off abstract")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the keep-out")
parser.add_argument("--out", required=True, help="folder of the faulty abstracts")
args = parser.parse_args()

with open(args.lef) as handle:
    good = handle.read()
with open(args.def_file) as handle:
    layout = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
keepout = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
if not keepout:
    sys.exit(f"{args.def_file} has no placement blockage for the keep-out")
left, bottom, right, top = (int(value) / units for value in keepout.groups())
size = re.search(r"^(\s*SIZE )(\S+) BY (\S+) ;", good, re.M)
width = float(size.group(2))


def write(name, text):
    if text == good:
        sys.exit(f"lef_faults: {name} came out equal to the good abstract")
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write(text)
    print(f"lef_faults: wrote {name}")


# an M2 obstruction of 2 x 2 um at the keep-out's centre
centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
block = f"    LAYER M2 ;\n     RECT  {centre_x - 1:.3f} {centre_y - 1:.3f} {centre_x + 1:.3f} {centre_y + 1:.3f} ;\n"
obstructions = good.index("\n  OBS\n") + len("\n  OBS\n")
write("keepout.lef", good[:obstructions] + block + good[obstructions:])

# the width one die grid step wider
write("size.lef", good[:size.start(2)] + f"{width + 0.432:.3f}" + good[size.end(2):])

# the first pixel input moved to the same height on the east edge
pin = re.search(r"^  PIN (in_\S+)\n.*?^  END \1\n", good, re.M | re.S)
if not pin:
    sys.exit("lef_faults: no pixel input pin")


def to_east(found):
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    return f"RECT  {width - (x1 - x0):.3f} {y0:g} {width:.3f} {y1:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", to_east, pin.group(0))
write("pin_east.lef", good[:pin.start()] + moved + good[pin.end():])
print(f"lef_faults: {pin.group(1)} moved to the east edge")

# both supply pins removed
removed = re.sub(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", "", good, flags=re.M | re.S)
write("supply.lef", removed)

# a statement that the check does not know, in the macro
write("unread.lef", good.replace("\n  OBS\n", "\n  DENSITY\n    LAYER M1 ;\n  END\n  OBS\n", 1))
