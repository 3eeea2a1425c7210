# Quad GDS merge

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "regnitz_rrg_quad"
slot = "regnitz_rrg"
run_dir = os.environ["RUN_DIR"]
def_file = os.environ.get("GDS_DEF", os.path.join(run_dir, "final.def"))
gds_file = os.environ.get("GDS_FILE", os.path.join(run_dir, "final.gds"))
block_gds = os.environ["BLOCK_GDS"]
slot_lef = os.environ["SLOT_LEF"]

# The block's SRAMs are abstracts with no layout in the kit, so they stay empty cells.
allow_empty = re.compile(r"fake.*")

# Read the DEF with every LEF given by its full path
# The kit's layer map has no entry for the pad layer, which the bump pads use: it goes to the
# number that the kit's DRC deck reads (96/0), its pins beside it.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map.to_string()
options.lefdef_config.layer_map = pya.LayerMap.from_string(layer_map + "\nPad : 96/0\nPad.PIN : 96/251\nPad.LABEL : 96/2")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    slot_lef,
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}")

# Replace the cells' LEF views with their layout, the slots' with the block's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ["L", "SL"]:
    cell_gds = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(cell_gds)
    print(f"gds: merged {cell_gds}")
layout.read(block_gds)
print(f"gds: merged {block_gds}")

# Keep the top cell and what it uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Check that every cell has a layout and that the slots hold the block
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error, {cell.name} is not placed in {design}")
        errors += 1
slot_cell = merged.cell(slot)
placed = sum(1 for instance in merged_top.each_inst() if instance.cell.name == slot)
if slot_cell is None or slot_cell.is_empty() or placed != 4:
    print(f"gds: error, {placed} slots placed, the slot cell {'is empty' if slot_cell is None or slot_cell.is_empty() else 'has its layout'}")
    errors += 1
else:
    srams = sorted({instance.cell.name for instance in slot_cell.each_inst() if allow_empty.match(instance.cell.name)})
    print(f"gds: 4 slots hold the block's layout with its SRAMs {', '.join(srams)}")

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)
