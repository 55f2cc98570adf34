# ============================================================================
# stream.py : DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

kit_dir      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

def_file, gds_file, *sram_masters = sys.argv[1:]
design_name = "sqm"

# ============================================================================
# Views
# ============================================================================

# The technology file lists no LEF, and KLayout resolves LEF names from the
# DEF's folder, so every LEF is given here by its full path. Without them the
# signal vias are dropped with a warning only.
lef_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
gds_files = [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for master in sram_masters:
    lef_files.append(os.path.join(kit_dir, "sg13g2_sram", "lef", master + ".lef"))
    gds_files.append(os.path.join(kit_dir, "sg13g2_sram", "gds", master + ".gds"))

for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit("FAIL: missing " + path)

technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ============================================================================
# Read DEF and replace cell abstracts by their layouts
# ============================================================================

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Some SRAM layouts hold empty edge cells of their own, which are kept
kit_empty = set()
for path in gds_files:
    kit = db.Layout()
    kit.read(path)
    kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# ============================================================================
# Checks
# ============================================================================

errors = 0
vias = 0
for cell in output.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
    if cell.is_empty() and cell.name not in kit_empty:
        print("FAIL: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print("FAIL: orphan cell %s" % cell.name)
        errors += 1
if vias == 0:
    print("FAIL: no via cells, so the LEF views were not read")
    errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print("gds: %s, %d cells, %d via cells" % (gds_file, output.cells(), vias))
