#!/usr/bin/env python3
# ============================================================================
# clock_png.py : clock networks traced from a DEF
# ============================================================================

import argparse
import math
import re

import def_picture as picture

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--style", choices=("routed", "star"), default="routed",
                    help="routed wires, or lines from driver to loads")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

CLOCKS = {
    "core_clk": ("#3d7ad6", "#0b2f73"),
    "host_clk": ("#2fa84f", "#0d5a22"),
    "fe_clk":   ("#d6409b", "#7a0f50"),
}
TRUNK = re.compile(r"(clonenet_\d+_)?(core_clk_(trunk|split|hub|tap)_|host_clk_trunk_)")

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"sg13g2_s?lgcp")
MUX = re.compile(r"sg13g2_mux2")
DIODE = re.compile(r"sg13g2_antenna")

masters = picture.read_lef(picture.kit_lef_files())
design = picture.read_def(args.def_file, masters, nets=True)
if not design.components:
    picture.fail(f"{args.def_file} has no components")

# ============================================================================
# Tracing
# ============================================================================

pin_nets = {}
for net, connections in design.connections.items():
    for instance, pin in connections:
        if instance != "PIN":
            pin_nets[(instance, pin)] = net

port_nets = {}
for net, connections in design.connections.items():
    for instance, pin in connections:
        if instance == "PIN" and pin in CLOCKS:
            port_nets[pin] = net


# The clock passes buffers, inverters and delay cells on their input, clock
# gates on CLK and the clock-select muxes on A0 or A1. Every other load ends
# the trace, so data pins reached from a clock net show up as other loads.
def passes(component, pin):
    name = component.master.name
    if BUFFER.match(name):
        return pin not in component.master.outputs
    if GATE.match(name):
        return pin == "CLK"
    if MUX.match(name):
        return pin in ("A0", "A1") and "clk_mux" in component.name
    return False


nets = {}
buffers = {}
gates = {}
muxes = {}
sram_pins = {}
sinks = {clock: 0 for clock in CLOCKS}
dummy_loads = {clock: 0 for clock in CLOCKS}
other_loads = {clock: 0 for clock in CLOCKS}
for clock in CLOCKS:
    if clock not in port_nets:
        picture.fail(f"no clock net found on the port {clock}")
    queue = [port_nets[clock]]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        driver = None
        loads = []
        for instance, pin in design.connections[net]:
            if instance == "PIN":
                if pin in design.ports:
                    driver = design.ports[pin]
                continue
            component = design.components.get(instance)
            if component is None:
                picture.fail(f"net {net} connects {instance}, which is not a component")
            if pin in component.master.outputs:
                driver = component.pin_point(pin)
                continue
            if DIODE.match(component.master.name):
                continue
            point = component.pin_point(pin)
            loads.append(point)
            if passes(component, pin):
                outputs = [pin_nets[(instance, output)] for output in component.master.outputs
                           if (instance, output) in pin_nets]
                queue.extend(outputs)
                if GATE.match(component.master.name):
                    gates[instance] = (clock, point)
                elif MUX.match(component.master.name):
                    muxes[instance] = (clock, point)
                elif outputs:
                    buffers[instance] = (clock, point)
                else:
                    dummy_loads[clock] += 1
            elif component.master.kind == "BLOCK":
                sram_pins[(instance, pin)] = (clock, point)
            elif pin in ("CLK", "GATE"):
                sinks[clock] += 1
            else:
                other_loads[clock] += 1
        nets[net] = (clock, driver, loads)

# ============================================================================
# Wires
# ============================================================================

if args.style == "routed":
    design = picture.read_def(args.def_file, masters, nets=True, wires_of=set(nets))

lines = {}
unrouted = 0
for net, (clock, driver, loads) in nets.items():
    segments = design.wires.get(net, []) if args.style == "routed" else []
    if not segments and driver is not None and loads:
        segments = [(driver, load) for load in loads]
        unrouted += args.style == "routed"
    trunk = bool(TRUNK.match(net))
    lines.setdefault((clock, trunk), []).extend(segments)

# ============================================================================
# Drawing
# ============================================================================

canvas = picture.Canvas()
die_layer = canvas.layer("#000000", solid=False)
macro_layer = canvas.layer("#606060", "#f2f2f2", width=2)
line_layers = {}
for trunk in (False, True):
    for clock, (light, dark) in CLOCKS.items():
        line_layers[(clock, trunk)] = canvas.layer(dark if trunk else light, width=4 if trunk else 1)
marker_layers = {clock: canvas.layer(dark) for clock, (light, dark) in CLOCKS.items()}
gate_layers = {clock: canvas.layer(dark, "#ffffff", width=2, solid=False)
               for clock, (light, dark) in CLOCKS.items()}
legend_layer = canvas.layer("#000000", "#000000")
legend_gate_layer = canvas.layer("#000000", "#ffffff", width=2, solid=False)
text_layer = canvas.layer("#000000")
name_layer = canvas.layer("#808080")

canvas.box(die_layer, *design.die)
for component in picture.macros(design):
    box = component.box()
    canvas.box(macro_layer, *box)
    canvas.text(name_layer, component.name.split(".")[0], (box[0] + box[2]) / 2,
                (box[1] + box[3]) / 2, 22)

for (clock, trunk), segments in lines.items():
    for start, end in segments:
        canvas.line(line_layers[(clock, trunk)], start, end)


def square(layer, x, y, half):
    canvas.box(layer, x - half, y - half, x + half, y + half)


def diamond(layer, x, y, half):
    canvas.polygon(layer, [(x - half, y), (x, y + half), (x + half, y), (x, y - half)])


def circle(layer, x, y, radius):
    canvas.polygon(layer, [(x + radius * math.cos(step * math.pi / 8),
                            y + radius * math.sin(step * math.pi / 8)) for step in range(16)])


def triangle(layer, x, y, half):
    canvas.polygon(layer, [(x - half, y - half), (x - half, y + half), (x + half, y)])


for clock, (x, y) in buffers.values():
    square(marker_layers[clock], x, y, 3)
for clock, (x, y) in gates.values():
    diamond(gate_layers[clock], x, y, 11)
for clock, (x, y) in sram_pins.values():
    circle(marker_layers[clock], x, y, 9)
for clock, (x, y) in muxes.values():
    square(marker_layers[clock], x, y, 12)
for clock in CLOCKS:
    x, y = design.ports[clock]
    triangle(marker_layers[clock], x, y, 12)

# Legend
die_width = design.die[2] - design.die[0]
row_y = design.die[1] - 45
x = design.die[0]
for clock in CLOCKS:
    canvas.line(line_layers[(clock, False)], (x, row_y), (x + 60, row_y))
    x = canvas.text(text_layer, clock, x + 75, row_y, 24, "left") + 70
for clock in ("core_clk", "host_clk"):
    canvas.line(line_layers[(clock, True)], (x, row_y), (x + 60, row_y))
    x = canvas.text(text_layer, clock + " trunk", x + 75, row_y, 24, "left") + 70
for shape, layer, size, label in ((square, legend_layer, 4, "buffer"),
                                  (diamond, legend_gate_layer, 11, "clock gate"),
                                  (circle, legend_layer, 9, "SRAM clock pin"),
                                  (square, legend_layer, 12, "clock mux")):
    shape(layer, x + 10, row_y, size)
    x = canvas.text(text_layer, label, x + 35, row_y, 24, "left") + 70
canvas.text(text_layer, f"{len(nets)} nets, {sum(sinks.values())} register clock pins",
            design.die[2], row_y, 24, "right")

margin = 0.005 * die_width
area = (design.die[0] - margin, row_y - 45, design.die[2] + margin, design.die[3] + margin)
height = canvas.save(args.png_file, area, args.width)

# ============================================================================
# Summary
# ============================================================================

for clock in CLOCKS:
    clock_nets = [net for net, value in nets.items() if value[0] == clock]
    trunks = [net for net in clock_nets if TRUNK.match(net)]
    print(f"{clock:<9} nets {len(clock_nets):4d}  trunk nets {len(trunks):3d}  "
          f"buffers {sum(1 for value in buffers.values() if value[0] == clock):4d}  "
          f"gates {sum(1 for value in gates.values() if value[0] == clock):3d}  "
          f"SRAM pins {sum(1 for value in sram_pins.values() if value[0] == clock):2d}  "
          f"dummy loads {dummy_loads[clock]:3d}  register pins {sinks[clock]:4d}  "
          f"other loads {other_loads[clock]}")
if args.style == "routed":
    print(f"nets with loads but no routing, drawn as stars {unrouted}")
print(f"nets without loads {sum(1 for value in nets.values() if not value[2])}")
print(f"{args.png_file}: {args.width} x {height} pixels")
