import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are given whole and by absolute path.
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_lef_pins = True

layout = kdb.Layout()
layout.dbu = tech.dbu
layout.read(args.def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"stream: {len(top)} top cells in {args.def_file}")
top = top[0]

# each cell's layout from its GDS, in place of the LEF view, kept as its own cell
used = {layout.cell(index).name: index for index in top.called_cells()}
found = set()
for path in args.gds:
    library = kdb.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in found:
            continue
        target = layout.cell(used[cell.name])
        target.clear()
        target.copy_tree(cell)
        found.add(cell.name)

# The kit's SRAMs have no layout: their cells stay empty, as black boxes, since their LEF pins stand closer
# to the macros' own supply pins than the M4 rules allow.
abstract = sorted(name for name in used if name not in found and not name.startswith("VIA"))
for name in abstract:
    layout.cell(used[name]).clear()
print(f"stream: {len(found)} cells from GDS, empty black boxes for {', '.join(abstract) or 'none'}")

# pin shapes of the block also as metal, so that the level above connects to them
for info in layout.layer_infos():
    if info.datatype != 251:
        continue
    pins = layout.layer(info)
    metal = layout.layer(kdb.LayerInfo(info.layer, 0))
    top.shapes(metal).insert(top.shapes(pins))

# without a date in the header, so that the same layout gives the same file
save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: wrote {args.out}")
