#!/usr/bin/env python3
# ============================================================================
# layout_png.py : picture of the placed strip from its DEF
# ============================================================================

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--mark", help="file of instance names to draw in a colour of their own")
args = parser.parse_args()

# ============================================================================
# Kit views
# ============================================================================

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_bist.lef")))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = False
config.instance_property_name = "NAME"
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ============================================================================
# Flat layers for drawing
# ============================================================================

cells_layer  = layout.layer(db.LayerInfo(1000, 0, "cells"))
macros_layer = layout.layer(db.LayerInfo(1001, 0, "macros"))
pins_layer   = layout.layer(db.LayerInfo(1002, 0, "pins"))
names_layer  = layout.layer(db.LayerInfo(1003, 0, "names"))
die_layer    = layout.layer(db.LayerInfo(1004, 0, "die"))
marked_layer = layout.layer(db.LayerInfo(1005, 0, "marked"))

marked_names = set()
if args.mark:
    with open(args.mark) as file:
        marked_names = {line.strip().replace("\\", "") for line in file if line.strip()}

# Macros are the instances taller than four rows; everything else is a cell
macro_height = int(4 * 3.78 / layout.dbu)
cells = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if box.height() > macro_height:
        top.shapes(macros_layer).insert(box)
        name = instance.property("NAME") or instance.cell.name
        text = db.Text(str(name).split(".")[0], box.center().x, box.center().y)
        text.size = int(30 / layout.dbu)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(names_layer).insert(text)
    else:
        cells.insert(box)
        name = str(instance.property("NAME") or "").replace("\\", "")
        if name in marked_names:
            # A cell is a pixel or two wide, so its mark is a 6 um square
            grow = int(3 / layout.dbu)
            center = box.center()
            top.shapes(marked_layer).insert(db.Box(center.x - grow, center.y - grow, center.x + grow, center.y + grow))
top.shapes(cells_layer).insert(cells.merged())
if marked_names:
    print(f"marked cells: {top.shapes(marked_layer).size()} of {len(marked_names)} named")

# Signal pins sit on the die edge and are too small to see, so each gets
# a marker square of 12 um
die_box = top.bbox_per_layer(layout.find_layer(db.LayerInfo("OUTLINE")))
marker = int(6 / layout.dbu)
for layer_index in layout.layer_indexes():
    if not layout.get_info(layer_index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer_index).each():
        pin = shape.bbox()
        on_edge = (pin.left <= die_box.left or pin.bottom <= die_box.bottom or
                   pin.right >= die_box.right or pin.top >= die_box.top)
        if on_edge and pin.width() < marker and pin.height() < marker * 2:
            center = pin.center()
            top.shapes(pins_layer).insert(db.Box(center.x - marker, center.y - marker,
                                                 center.x + marker, center.y + marker))
top.shapes(die_layer).insert(die_box)

# ============================================================================
# Drawing
# ============================================================================

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
view.set_config("apply-text-trans", "true")
view.clear_layers()

styles = [
    (die_layer,    "#000000", "#ffffff", 1),
    (cells_layer,  "#8fb4e0", "#8fb4e0", 0),
    (macros_layer, "#303030", "#c8b27a", 0),
    (names_layer,  "#000000", "#000000", 1),
    (pins_layer,   "#d02020", "#d02020", 0),
    (marked_layer, "#e07000", "#e07000", 0),
]
for layer_index, frame, fill, pattern in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

box = die_box.to_dtype(layout.dbu)
height = max(1, round(args.width * box.height() / box.width()))
view.max_hier()
view.zoom_box(box.enlarged(box.width() * 0.005, box.width() * 0.005))
view.save_image(args.png_file, args.width, height)
print(f"{args.png_file}: {args.width} x {height} pixels")
