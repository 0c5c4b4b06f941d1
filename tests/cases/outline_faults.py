import os
import sys

import odb

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from layout_data import keepout_box, load_block, physical_only

lefs = os.environ["CHECK_LEFS"].split()
micron = 1000


def any_cell(block):
    return next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())
                and inst.getMaster().getType() == "CORE")


def wire_across(block, net, layer, area):
    middle = (area[1] + area[3]) // 2
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer(layer), "ROUTED")
    encoder.addPoint(area[0] - 2 * micron, middle)
    encoder.addPoint(area[2] + 2 * micron, middle)
    encoder.end()


# the top: a cell and an M3 wire in the keep-out, a wider channel, a pixel input on the north edge
top = load_block(os.environ["GOOD_TOP_DEF"], lefs)
area = keepout_box(top)
any_cell(top).setLocation((area[0] + area[2]) // 2, (area[1] + area[3]) // 2)
# every net of the routed top has its wire, so the wire goes on a net of its own
net = odb.dbNet_create(top, "keepout_probe")
wire_across(top, net, "M3", area)
print(f"planted an M3 wire of {net.getName()} across the keep-out")
tile = top.findInst("u_tile1")
tile.setPlacementStatus("PLACED")
tile.setLocation(tile.getLocation()[0] + 6 * micron, tile.getLocation()[1])
die = top.getDieArea()
for pin in top.findBTerm("in_valid").getBPins():
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMin() + 50 * micron, die.yMax() - height, die.xMin() + 50 * micron + width, die.yMax())
odb.write_def(top, os.environ["FAULTY_TOP_DEF"])

# the top again, only 1.5 times as wide as high
top = load_block(os.environ["GOOD_TOP_DEF"], lefs)
die = top.getDieArea()
top.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + round(die.dx() / 1.5)))
odb.write_def(top, os.environ["WIDE_TOP_DEF"])

# the tile: a cell and an M2 supply strap in the corner that the keep-out covers
tile = load_block(os.environ["GOOD_TILE_DEF"], lefs)
die = tile.getDieArea()
any_cell(tile).setLocation(die.xMax() - 5 * micron, die.yMax() - 5 * micron)
supply = next(net for net in tile.getNets() if net.getSigType() == "POWER")
strap = odb.dbSWire_create(supply, "ROUTED")
odb.dbSBox_create(strap, tile.getTech().findLayer("M2"), die.xMax() - 12 * micron, die.yMax() - 9 * micron,
                  die.xMax(), die.yMax() - 9 * micron + 18, "STRIPE")
odb.write_def(tile, os.environ["FAULTY_TILE_DEF"])
sys.stdout.flush()
os._exit(0)
