import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
empty_cells = re.compile(os.environ.get("MERGE_ALLOW_EMPTY", r"fakeram7_.*"))

# LEF AND DEF READER
# The layer map is the one in the platform's KLayout technology. Its LEF paths are relative, so
# the LEF files are named here in full and the cells are read as bare placeholders.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeram7_256x256.lef")]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

routed = pya.Layout()
routed.read(def_file, options)
top_routed = routed.top_cell()

# CELL LAYOUTS
merged = pya.Layout()
merged.dbu = routed.dbu
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    merged.read(path)

# Placed cells are empty placeholders here and take the layout of the same name. Via cells from the
# DEF and LEF carry their own shapes and are copied as they are. An SRAM has no layout and stays an
# empty cell.
def copy_shapes(source, target):
    for layer_index in routed.layer_indexes():
        target.shapes(merged.layer(routed.get_info(layer_index))).insert(source.shapes(layer_index))


top = merged.create_cell(top_routed.name)
cell_map = {}
missing = []
for cell in routed.each_cell():
    if cell.cell_index() == top_routed.cell_index():
        continue
    target = merged.cell(cell.name)
    if target is None:
        if not cell.is_empty():
            target = merged.create_cell(cell.name)
            copy_shapes(cell, target)
        elif empty_cells.fullmatch(cell.name):
            target = merged.create_cell(cell.name)
        else:
            missing.append(cell.name)
            continue
    cell_map[cell.cell_index()] = target.cell_index()
if missing:
    print("no layout for cells: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# TOP CELL
# Wires, vias, pins and labels are copied on their own layers, and every placed cell becomes an
# instance of its layout.
copy_shapes(top_routed, top)
instances = 0
for instance in top_routed.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = cell_map[instance.cell_index]
    top.insert(array)
    instances += 1

# Cells that the design does not use are dropped.
for cell in list(merged.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

merged.write(gds_file)
print(f"GDS {gds_file}: {instances} instances, {len(cell_map)} cell layouts")
