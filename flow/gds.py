import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("gds_path")
parser.add_argument("top")
parser.add_argument("masters", nargs="*")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
cell_lefs = [args.tech_lef, args.cell_lef]
cell_gds = [os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for master in args.masters:
    cell_lefs.append(os.path.join(ref, "sg13g2_sram", "lef", master + ".lef"))
    cell_gds.append(os.path.join(ref, "sg13g2_sram", "gds", master + ".gds"))
for path in cell_lefs + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# the layer map and every view are given by absolute path, because a technology file's
# relative paths would count from the DEF's folder and drop the vias without an error
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = cell_lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
config.produce_lef_pins = True
config.produce_lef_labels = True

layout = db.Layout()
layout.read(args.def_path, options)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    sys.exit("gds: expected one top cell {}, found {}".format(args.top, [cell.name for cell in tops]))

# every placed master must come from its layout, never from a LEF abstract
missing = set()
for index in layout.top_cell().each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.add(cell.name)
if missing:
    sys.exit("gds: no layout for {}".format(", ".join(sorted(missing)[:20])))

layout.write(args.gds_path)
print(f"gds: {args.gds_path} written, {layout.cells()} cells")
