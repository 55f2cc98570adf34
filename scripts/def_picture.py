# ============================================================================
# def_picture.py : DEF and LEF reading and drawing for pictures
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("FAIL: " + message)


# ============================================================================
# Kit views
# ============================================================================

def kit_lef_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_bist.lef")))


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.outputs = set()


def read_lef(files):
    masters = {}
    for path in files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master.kind:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master.outputs.add(pin)
                elif words[0] == "RECT" and pin is not None and pin not in master.pins:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    master.pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    if not masters:
        fail("no MACRO read from the kit LEF files")
    return masters


# ============================================================================
# DEF reading
# ============================================================================

# Point (x, y) of a master of size (w, h) placed with the DEF orientation,
# relative to the placement point
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "E":  lambda x, y, w, h: (y, w - x),
    "W":  lambda x, y, w, h: (h - y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
    "FW": lambda x, y, w, h: (y, x),
}


class Component:
    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation

    def box(self):
        if self.orientation in ("N", "S", "FN", "FS"):
            return (self.x, self.y, self.x + self.master.width, self.y + self.master.height)
        return (self.x, self.y, self.x + self.master.height, self.y + self.master.width)

    def pin_point(self, pin):
        if pin in self.master.pins:
            x, y = self.master.pins[pin]
        else:
            x, y = self.master.width / 2, self.master.height / 2
        dx, dy = ORIENTATIONS[self.orientation](x, y, self.master.width, self.master.height)
        return (self.x + dx, self.y + dy)


# Contents of a DEF, in microns
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.ports = {}
        self.connections = {}
        self.wires = {}


SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")
POINT = re.compile(r"\(\s*(-?[\d.]+|\*)\s+(-?[\d.]+|\*)(?:\s+-?[\d.]+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Net connections are kept only with nets, and routed segments only for the
# nets named in wires_of, to keep memory down on a routed DEF
def read_def(path, masters, nets=False, wires_of=None):
    design = Design()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / design.units for word in words if re.match(r"-?\d", word)]
                    design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    read_row(design, words, masters)
                elif words[0] in SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and not nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                read_statement(design, section, " ".join(statement), masters, wires_of)
                statement = []
    if design.die is None:
        fail(f"{path} has no DIEAREA")
    return design


# Rows of one line of sites only, which is what the floorplan writes
def read_row(design, words, masters):
    site = masters.get(words[2])
    if site is None:
        fail(f"row {words[1]} uses site {words[2]}, which no LEF defines")
    if int(words[9]) != 1:
        fail(f"row {words[1]} is {words[9]} sites high")
    x, y = float(words[3]) / design.units, float(words[4]) / design.units
    step = float(words[11]) / design.units
    design.rows.append((x, y, x + int(words[7]) * step, y + site.height))


def read_statement(design, section, text, masters, wires_of):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            return
        name, master_name, x, y, orientation = match.groups()
        master = masters.get(master_name)
        if master is None:
            fail(f"component {name} uses master {master_name}, which no LEF defines")
        design.components[name] = Component(name, master, float(x) / design.units,
                                            float(y) / design.units, orientation)
    elif section == "BLOCKAGES":
        if "PLACEMENT" in text:
            points = [(float(x) / design.units, float(y) / design.units) for x, y in POINT.findall(text)]
            if len(points) == 2:
                design.blockages.append((*points[0], *points[1]))
    elif section == "PINS":
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match and placed:
            design.ports[match.group(1)] = (float(placed.group(1)) / design.units,
                                            float(placed.group(2)) / design.units)
    elif section == "NETS":
        head, _, rest = text.partition(" + ")
        match = re.match(r"\s*-\s+(\S+)\s*(.*)", head, re.S)
        name = match.group(1)
        design.connections[name] = CONNECTION.findall(match.group(2))
        if wires_of is not None and name in wires_of:
            design.wires[name] = read_wires(rest, design.units)


# Wire centre lines, without vias and patches
def read_wires(text, units):
    lines = []
    for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text):
        if "RECT" in segment or "VIRTUAL" in segment:
            continue
        previous = None
        for x_text, y_text in POINT.findall(segment):
            x = previous[0] if x_text == "*" else float(x_text) / units
            y = previous[1] if y_text == "*" else float(y_text) / units
            if previous is not None and (x, y) != previous:
                lines.append((previous, (x, y)))
            previous = (x, y)
    return lines


def core_box(design):
    if not design.rows:
        return design.die
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def macros(design):
    return sorted((component for component in design.components.values()
                   if component.master.kind == "BLOCK"),
                  key=lambda component: component.name)


# ============================================================================
# Drawing
# ============================================================================

# Flat klayout cell whose layers carry their own colours
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, frame, fill=None, width=1, solid=True):
        index = self.layout.layer(db.LayerInfo(len(self.styles) + 1, 0))
        self.styles.append((index, frame, fill or frame, 0 if solid else 1, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def line(self, layer, start, end):
        self.top.shapes(layer).insert(db.DEdge(start[0], start[1], end[0], end[1]))

    # Text is drawn as glyph polygons, which scale with the picture and
    # carry no origin mark, unlike text objects
    def text(self, layer, string, x, y, size, align="center"):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, self.layout.dbu, size / generator.dheight())
        box = glyphs.bbox()
        left = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[align]
        shift = db.Trans(round(x / self.layout.dbu) + left - box.left,
                         round(y / self.layout.dbu) - box.height() // 2 - box.bottom)
        self.top.shapes(layer).insert(glyphs.transformed(shift))
        return (shift.disp.x + box.right) * self.layout.dbu

    def save(self, png_file, area, width):
        view = lay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.clear_layers()
        for layer, frame, fill, pattern, line_width in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer_index = layer
            properties.source_cellview = index
            properties.frame_color = int(frame[1:], 16)
            properties.fill_color = int(fill[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        box = db.DBox(*area)
        height = max(1, round(width * box.height() / box.width()))
        view.max_hier()
        view.zoom_box(box)
        view.save_image(png_file, width, height)
        return height


# Colour at a fraction (0 to 1) along evenly spaced anchor colours
def colour_mix(anchors, fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(anchors) - 1)
    index = min(int(fraction), len(anchors) - 2)
    low, high = anchors[index], anchors[index + 1]
    part = fraction - index
    channels = [round(int(low[1 + 2 * c:3 + 2 * c], 16) * (1 - part) +
                      int(high[1 + 2 * c:3 + 2 * c], 16) * part) for c in range(3)]
    return "#%02x%02x%02x" % tuple(channels)
