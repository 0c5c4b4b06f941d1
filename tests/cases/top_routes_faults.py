import os
import sys

import odb

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from layout_data import keepout_box, load_block

block = load_block(os.environ["GOOD_DEF"], os.environ["CHECK_LEFS"].split())
micron = block.getDbUnitsPerMicron()
tech = block.getTech()

# a signal wire straight across the keep-out
def cross(net, layer):
    encoder = odb.dbWireEncoder()
    # a routed net takes the new path on its own wire, since a second wire crashes the database
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    encoder.addPoint(area[0] - 2 * micron, (area[1] + area[3]) // 2)
    encoder.addPoint(area[2] + 2 * micron, (area[1] + area[3]) // 2)
    encoder.end()


# a top-level net on M3, and a tile's input bus bit on M6
area = keepout_box(block)
cross(block.findNet(os.environ["CROSSING_NET"]), "M3")
bus_pin = block.findInst(os.environ["BUS_INSTANCE"]).findITerm(os.environ["BUS_PIN"])
cross(bus_pin.getNet(), "M6")
print(f"bus net {bus_pin.getNet().getName()}")

# the south strip under the tile cluster closed on every routing layer
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "lut_tile"]
west, east = min(box.xMin() for box in tiles), max(box.xMax() for box in tiles)
south = min(box.yMin() for box in tiles)
core = block.getCoreArea()
for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
    odb.dbObstruction_create(block, tech.findLayer(layer), west, core.yMin(), east, south)
odb.write_def(block, os.environ["FAULTY_DEF"])
sys.stdout.flush()
os._exit(0)
