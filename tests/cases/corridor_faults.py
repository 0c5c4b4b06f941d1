import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from layout_data import load_block

folder = os.environ["FAULTS"]
with open(os.environ["SETTINGS"]) as handle:
    settings = handle.read()
corridor_layer = re.search(r"^CORRIDOR_LAYER\s*=\s*(\S+)", settings, re.M).group(1)
stack_layer = re.search(r"^CORRIDOR_STACK_LAYERS\s*=(.*)$", settings, re.M).group(1).split()[-1]


# each fault starts from the good layout
def good_block():
    return load_block(os.environ["GOOD_DEF"], os.environ["CHECK_LEFS"].split())


def obstruction_on(block, name):
    found = [obstruction for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer().getName() == name]
    if len(found) != 1:
        sys.exit(f"{os.environ['GOOD_DEF']} has {len(found)} obstructions on {name}, one expected")
    return found[0]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# a signal wire along the corridor's middle track
block = good_block()
micron = block.getDbUnitsPerMicron()
layer = block.getTech().findLayer(corridor_layer)
corridor = corners(obstruction_on(block, corridor_layer).getBBox())
net = block.findNet(os.environ["CORRIDOR_NET"])
encoder = odb.dbWireEncoder()
if net.getWire() is None:
    encoder.begin(odb.dbWire_create(net))
else:
    encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
middle = (corridor[0] + corridor[2]) // 2
encoder.addPoint(middle, corridor[1] + 10 * micron)
encoder.addPoint(middle, corridor[3] - 10 * micron)
encoder.end()
odb.write_def(block, f"{folder}/wire.def")

# a supply strap across the stacks
block = good_block()
stacks = corners(obstruction_on(block, stack_layer).getBBox())
strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(strap, block.getTech().findLayer(stack_layer), stacks[0] - micron, stacks[1] + 200, stacks[2] + micron,
                  stacks[1] + 488, "STRIPE")
odb.write_def(block, f"{folder}/supply.def")

# the corridor's obstruction narrowed by four tracks, and taken away
block = good_block()
layer = block.getTech().findLayer(corridor_layer)
odb.dbObstruction_destroy(obstruction_on(block, corridor_layer))
tracks = block.findTrackGrid(layer).getGridX()
cut = 2 * (tracks[1] - tracks[0])
narrow = odb.dbObstruction_create(block, layer, corridor[0] + cut, corridor[1], corridor[2] - cut, corridor[3])
odb.write_def(block, f"{folder}/narrow.def")
odb.dbObstruction_destroy(narrow)
odb.write_def(block, f"{folder}/open.def")

# the good DEF cut short and with a component line garbled, and the hand-off LEF with the corridor blocked
with open(os.environ["GOOD_DEF"]) as handle:
    text = handle.read()
with open(f"{folder}/cut.def", "w") as handle:
    handle.write(text[:len(text) // 2])
components = text.index("\nCOMPONENTS ")
line = text.index("\n", components + 1) + 1
with open(f"{folder}/garbled.def", "w") as handle:
    handle.write(text[:line] + "    - ( ;\n" + text[text.index("\n", line) + 1:])
with open(os.environ["GOOD_LEF"]) as handle:
    text = handle.read()
if "\n  OBS\n" not in text:
    sys.exit(f"{os.environ['GOOD_LEF']} has no OBS section")
shape = " ".join(f"{value / micron:.3f}" for value in corridor)
with open(f"{folder}/blocked.lef", "w") as handle:
    handle.write(text.replace("\n  OBS\n", f"\n  OBS\n    LAYER {corridor_layer} ;\n     RECT  {shape} ;\n", 1))
if os.path.exists(f"{folder}/absent.def"):
    os.remove(f"{folder}/absent.def")
sys.stdout.flush()
os._exit(0)
