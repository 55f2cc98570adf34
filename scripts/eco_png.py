#!/usr/bin/env python3
# ============================================================================
# eco_png.py : ECO spares and rerouted nets on the final layout
# ============================================================================

import argparse

import def_picture as picture

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--used", required=True, help="list of the spare cells in use")
parser.add_argument("--nets", required=True, help="list of the rerouted nets")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()


def names(path):
    with open(path) as file:
        return [line.strip().replace("\\", "") for line in file if line.strip() and not line.startswith("#")]


used = names(args.used)
rerouted = names(args.nets)
masters = picture.read_lef(picture.kit_lef_files())
design = picture.read_def(args.def_file, masters, nets=True, wires_of=set(rerouted) | {
    name.replace("[", "\\[").replace("]", "\\]") for name in rerouted})
wires = {name.replace("\\", ""): segments for name, segments in design.wires.items()}
components = {name.replace("\\", ""): component for name, component in design.components.items()}

missing = [name for name in used if name not in components]
if missing:
    picture.fail(f"used spares missing from {args.def_file}: {missing[:5]}")
unrouted = [name for name in rerouted if not wires.get(name)]

# ============================================================================
# Drawing
# ============================================================================

canvas = picture.Canvas()
die_layer = canvas.layer("#000000", solid=False)
macro_layer = canvas.layer("#606060", "#f2f2f2", width=2)
spare_layer = canvas.layer("#b0b0b0", "#d8d8d8")
wire_layer = canvas.layer("#1f5fbf", width=3)
used_layer = canvas.layer("#d02020", "#d02020")
text_layer = canvas.layer("#000000")
name_layer = canvas.layer("#808080")

canvas.box(die_layer, *design.die)
for component in picture.macros(design):
    box = component.box()
    canvas.box(macro_layer, *box)
    canvas.text(name_layer, component.name.split(".")[0], (box[0] + box[2]) / 2,
                (box[1] + box[3]) / 2, 22)

# Every spare cell faintly, the used ones strongly, as 8 um squares
for name, component in components.items():
    if name.startswith("spare_"):
        box = component.box()
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(spare_layer, x - 3, y - 3, x + 3, y + 3)
for name, segments in wires.items():
    for start, end in segments:
        canvas.line(wire_layer, start, end)
for name in used:
    box = components[name].box()
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    canvas.box(used_layer, x - 8, y - 8, x + 8, y + 8)

# Legend
die_width = design.die[2] - design.die[0]
row_y = design.die[1] - 45
x = design.die[0]
canvas.box(used_layer, x, row_y - 8, x + 16, row_y + 8)
x = canvas.text(text_layer, f"spare in use ({len(used)})", x + 30, row_y, 24, "left") + 70
canvas.box(spare_layer, x, row_y - 3, x + 6, row_y + 3)
x = canvas.text(text_layer, "spare", x + 20, row_y, 24, "left") + 70
canvas.line(wire_layer, (x, row_y), (x + 60, row_y))
canvas.text(text_layer, f"rerouted net ({len(rerouted) - len(unrouted)} with wiring)", x + 75, row_y, 24, "left")

margin = 0.005 * die_width
area = (design.die[0] - margin, row_y - 45, design.die[2] + margin, design.die[3] + margin)
height = canvas.save(args.png_file, area, args.width)
print(f"used spares {len(used)}, rerouted nets {len(rerouted)}, without wiring {len(unrouted)}: {' '.join(unrouted)}")
print(f"{args.png_file}: {args.width} x {height} pixels")
