#!/usr/bin/env python3
# ============================================================================
# density_png.py : standard-cell utilization heat map from a DEF
# ============================================================================

import argparse
import math
import re

import numpy

import def_picture as picture

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--bin", type=float, default=20.0, help="bin edge in um")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

masters = picture.read_lef(picture.kit_lef_files())
design = picture.read_def(args.def_file, masters)
if not design.components:
    picture.fail(f"{args.def_file} has no components")
if not design.rows:
    picture.fail(f"{args.def_file} has no rows")

# ============================================================================
# Area per bin
# ============================================================================

core = picture.core_box(design)
columns = math.ceil((core[2] - core[0]) / args.bin)
rows = math.ceil((core[3] - core[1]) / args.bin)


# Area of a box added to the bins it overlaps
def spread(grid, box, sign=1.0):
    x0, y0, x1, y1 = box
    first_column = max(int((x0 - core[0]) // args.bin), 0)
    last_column = min(int((x1 - core[0]) // args.bin), columns - 1)
    first_row = max(int((y0 - core[1]) // args.bin), 0)
    last_row = min(int((y1 - core[1]) // args.bin), rows - 1)
    if first_column > last_column or first_row > last_row:
        return
    edges_x = core[0] + args.bin * numpy.arange(first_column, last_column + 2)
    edges_y = core[1] + args.bin * numpy.arange(first_row, last_row + 2)
    overlap_x = numpy.clip(numpy.minimum(edges_x[1:], x1) - numpy.maximum(edges_x[:-1], x0), 0, None)
    overlap_y = numpy.clip(numpy.minimum(edges_y[1:], y1) - numpy.maximum(edges_y[:-1], y0), 0, None)
    grid[first_row:last_row + 1, first_column:last_column + 1] += sign * numpy.outer(overlap_y, overlap_x)


def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


# Fillers (sg13g2_fill_*), decaps (sg13g2_decap_*) and antenna diodes
# (sg13g2_antennanp) carry no logic and are left out. The kit has no tap cell.
excluded = re.compile(r"sg13g2_(fill|decap|antenna)")

macro_boxes = [component.box() for component in picture.macros(design)]
logic = numpy.zeros((rows, columns))
counted = 0
for component in design.components.values():
    if component.master.kind == "BLOCK" or excluded.match(component.master.name):
        continue
    spread(logic, component.box())
    counted += 1
if counted == 0:
    picture.fail(f"{args.def_file} has no logic cells")

# The free area of a bin is its row area outside macros and hard placement
# blockages, so bins cut by a macro edge are not shown as half empty
sites = numpy.zeros((rows, columns))
for row in design.rows:
    spread(sites, row)
    for obstruction in macro_boxes + design.blockages:
        overlap = intersection(row, obstruction)
        if overlap:
            spread(sites, overlap, -1.0)

# Bins with less than a tenth of their area in rows are left blank
shown = sites > 0.1 * args.bin * args.bin
utilization = numpy.where(shown, logic / numpy.maximum(sites, 1e-9), 0.0)

# ============================================================================
# Drawing
# ============================================================================

canvas = picture.Canvas()
anchors = ["#fffbe0", "#fee391", "#fdae4b", "#f46d2e", "#d7301f", "#a50f15", "#4a0010"]
steps = 20
heat = [canvas.layer(picture.colour_mix(anchors, (step + 0.5) / steps)) for step in range(steps)]
macro_layer = canvas.layer("#202020", "#e4e4e4", width=2)
die_layer = canvas.layer("#000000", solid=False)
text_layer = canvas.layer("#000000")

for row in range(rows):
    for column in range(columns):
        if not shown[row, column]:
            continue
        step = min(int(utilization[row, column] * steps), steps - 1)
        x0 = core[0] + column * args.bin
        y0 = core[1] + row * args.bin
        canvas.box(heat[step], x0, y0, min(x0 + args.bin, core[2]), min(y0 + args.bin, core[3]))

for component in picture.macros(design):
    box = component.box()
    canvas.box(macro_layer, *box)
    canvas.text(text_layer, component.name.split(".")[0], (box[0] + box[2]) / 2,
                (box[1] + box[3]) / 2, 24)
canvas.box(die_layer, *design.die)

# Legend
die_width = design.die[2] - design.die[0]
bar_left = design.die[0] + 0.30 * die_width
bar_right = design.die[0] + 0.75 * die_width
bar_top = design.die[1] - 30
bar_bottom = bar_top - 35
for step in range(steps):
    left = bar_left + (bar_right - bar_left) * step / steps
    canvas.box(heat[step], left, bar_bottom, left + (bar_right - bar_left) / steps, bar_top)
for percent in (0, 25, 50, 75, 100):
    canvas.text(text_layer, f"{percent}", bar_left + (bar_right - bar_left) * percent / 100,
                bar_bottom - 25, 22)
canvas.text(text_layer, f"Standard-cell utilization in percent, {args.bin:g} um bins",
            design.die[0], (bar_top + bar_bottom) / 2, 26, "left")

peak_row, peak_column = numpy.unravel_index(numpy.argmax(utilization), utilization.shape)
peak_x = core[0] + (peak_column + 0.5) * args.bin
peak_y = core[1] + (peak_row + 0.5) * args.bin
average = logic[shown].sum() / sites[shown].sum()
canvas.text(text_layer, f"mean {100 * average:.0f}, peak {100 * utilization.max():.0f}",
            design.die[2], (bar_top + bar_bottom) / 2, 26, "right")

margin = 0.005 * die_width
area = (design.die[0] - margin, bar_bottom - 60, design.die[2] + margin, design.die[3] + margin)
height = canvas.save(args.png_file, area, args.width)

# ============================================================================
# Summary
# ============================================================================

print(f"cells counted {counted}, bins shown {int(shown.sum())} of {rows * columns}")
print(f"mean utilization {100 * average:.1f}%")
print(f"peak utilization {100 * utilization.max():.1f}% at ({peak_x:.0f}, {peak_y:.0f}) um")
print(f"bins above 80% {int((utilization > 0.8).sum())}")
print(f"{args.png_file}: {args.width} x {height} pixels")
