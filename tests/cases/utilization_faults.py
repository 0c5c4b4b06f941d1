import os
import sys

import odb

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from layout_data import load_block, physical_only

lefs = os.environ["CHECK_LEFS"].split()


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


# every second standard cell removed
block = load_block(os.environ["GOOD_DEF"], lefs)
for inst in standard_cells(block)[::2]:
    odb.dbInst_destroy(inst)
odb.write_def(block, os.environ["SPARSE_DEF"])

# every standard cell doubled
block = load_block(os.environ["GOOD_DEF"], lefs)
for inst in standard_cells(block):
    twin = odb.dbInst_create(block, inst.getMaster(), inst.getName() + "_twin")
    twin.setLocation(*inst.getLocation())
    twin.setPlacementStatus("PLACED")
odb.write_def(block, os.environ["DENSE_DEF"])
sys.stdout.flush()
os._exit(0)
