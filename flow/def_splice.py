#!/usr/bin/env python3
# ============================================================================
# def_splice.py : held-net DEF, wiring splice and comparison
# ============================================================================

import argparse
import os
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "FILLS", "GROUPS")
NAMED = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS")
SECTION = re.compile(r"^(%s) (\d+) ;\n(.*?)^END \1\n" % "|".join(SECTIONS), re.M | re.S)
STATEMENT = re.compile(r"^[ \t]*- .*?;[ \t]*$", re.M | re.S)
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.exit("FAIL: " + message)


# ============================================================================
# Reading and writing
# ============================================================================

class Def:
    """A DEF as text between sections and, for each section, its statements by name."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as file:
            text = file.read()
        self.path = path
        self.parts = []
        self.sections = {}
        end = 0
        for match in SECTION.finditer(text):
            self.parts.append(text[end:match.start()])
            statements = STATEMENT.findall(match[3])
            left = STATEMENT.sub("", match[3]).strip()
            if left:
                fail(f"{path}: unparsed text in {match[1]}: {left[:80]!r}")
            if len(statements) != int(match[2]):
                fail(f"{path}: {match[1]} declares {match[2]} statements and holds {len(statements)}")
            named = {}
            for index, statement in enumerate(statements):
                name = statement.split()[1] if match[1] in NAMED else f"#{index}"
                if name in named:
                    fail(f"{path}: {name} appears twice in {match[1]}")
                named[name] = statement
            self.parts.append(match[1])
            self.sections[match[1]] = named
            end = match.end()
        self.parts.append(text[end:])
        if "NETS" not in self.sections:
            fail(f"{path} has no NETS section")

    def write(self, path):
        with open(path, "w") as file:
            for part in self.parts:
                if part in self.sections:
                    statements = self.sections[part]
                    file.write(f"{part} {len(statements)} ;\n")
                    file.writelines(statement + "\n" for statement in statements.values())
                    file.write(f"END {part}\n")
                else:
                    file.write(part)

    def add_section(self, name, before):
        """An empty section, placed ahead of another one."""
        self.parts.insert(self.parts.index(before), name)
        self.parts.insert(self.parts.index(before), "")
        self.sections[name] = {}


def read_names(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    return names


def routing_widths():
    """Default wire width of each routing layer, in DEF units, from the kit's technology LEF."""
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    if not os.path.isfile(lef):
        fail(f"missing {lef}")
    with open(lef) as file:
        text = file.read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
            widths[name] = round(float(width[1]) * 1000)
    if not widths:
        fail(f"no routing layer widths in {lef}")
    return widths


def rule_widths(design):
    """Wire width of each layer under each non-default rule."""
    rules = {}
    for name, statement in design.sections.get("NONDEFAULTRULES", {}).items():
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


# ============================================================================
# Regular wiring as special wiring
# ============================================================================

def special_statement(statement, widths, rules, vias):
    """The statement of a routed net, rewritten for SPECIALNETS with every
    wire segment and patch as a rectangle and every via at its point."""
    tokens = TOKEN.findall(statement)
    name = tokens[1]
    position = 2
    head = ["-", name]
    while tokens[position] == "(":
        close = tokens.index(")", position)
        head += tokens[position:close + 1]
        position = close + 1
    rule = None
    wiring = []
    while tokens[position] != ";":
        if tokens[position] != "+":
            fail(f"net {name}: unexpected {tokens[position]!r}")
        keyword = tokens[position + 1]
        if keyword in ("USE", "SOURCE", "WEIGHT"):
            head += tokens[position:position + 3]
            position += 3
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[position + 2]
            position += 3
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            position += 2
            start = position
            while tokens[position] not in ("+", ";"):
                position += 1
            wiring += tokens[start:position]
        else:
            fail(f"net {name}: unknown option + {keyword}")

    rectangles, placed_vias = [], []
    paths = []
    for token in wiring:
        if token == "NEW" or not paths:
            paths.append([])
        if token != "NEW":
            paths[-1].append(token)
    for path in paths:
        layer, items = path[0], path[1:]
        tapered = False
        while items and items[0] in ("TAPER", "TAPERRULE"):
            tapered = True
            items = items[2:] if items[0] == "TAPERRULE" else items[1:]
        if layer not in widths:
            fail(f"net {name}: wire on {layer}, which is no routing layer")
        width = widths[layer]
        if rule and not tapered:
            width = rules.get(rule, {}).get(layer, width)
        point, virtual, index = None, False, 0
        while index < len(items):
            item = items[index]
            if item == "(":
                close = items.index(")", index)
                values = items[index + 1:close]
                index = close + 1
                if len(values) not in (2, 3):
                    fail(f"net {name}: bad point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                here = (x, y, extension)
                if point is not None and not virtual:
                    rectangles.append((layer, segment(point, here, width, name)))
                point, virtual = here, False
            elif item == "VIRTUAL":
                virtual = True
                index += 1
            elif item == "RECT":
                if items[index + 1] != "(" or items[index + 6] != ")" or point is None:
                    fail(f"net {name}: bad patch")
                dx1, dy1, dx2, dy2 = map(int, items[index + 2:index + 6])
                rectangles.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index += 7
            elif item in vias:
                if point is None or index != len(items) - 1:
                    fail(f"net {name}: a via that is not the end of its path")
                placed_vias.append((layer, point[0], point[1], item))
                index += 1
            else:
                fail(f"net {name}: unknown wiring item {item!r}")

    lines = ["    " + " ".join(head)]
    for number, (layer, x, y, via) in enumerate(placed_vias):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for layer, (x1, y1, x2, y2) in rectangles:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;"


def segment(start, end, width, name):
    """The rectangle of a regular wire between two points, each end extended by its own amount."""
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    half = width // 2
    if y1 == y2:
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    fail(f"net {name}: diagonal wire from {start[:2]} to {end[:2]}")


def via_names(design):
    """Via names known to the DEF: its own VIAS and the technology LEF's."""
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    with open(lef) as file:
        names = set(re.findall(r"^VIA\s+(\S+)", file.read(), re.M | re.I))
    return names | set(design.sections.get("VIAS", {}))


# ============================================================================
# Steps
# ============================================================================

def hold(args):
    design = Def(args.patched)
    changed = read_names(args.changed)
    nets = design.sections["NETS"]
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"changed nets missing from {args.patched}: {missing[:5]}")
    widths, rules, vias = routing_widths(), rule_widths(design), via_names(design)
    if "SPECIALNETS" not in design.sections:
        design.add_section("SPECIALNETS", "NETS")
    special = design.sections["SPECIALNETS"]
    kept = {}
    for name, statement in nets.items():
        if name in changed:
            kept[name] = statement
        elif name in special:
            fail(f"net {name} is both special and regular")
        else:
            special[name] = special_statement(statement, widths, rules, vias)
    design.sections["NETS"] = kept
    design.write(args.output)
    print(f"held nets: {len(nets) - len(kept)} made special, {len(kept)} left to route")


def connections(statement):
    tokens = TOKEN.findall(statement.split("+")[0])
    return sorted(" ".join(tokens[index + 1:index + 3]) for index, token in enumerate(tokens) if token == "(")


def splice(args):
    design = Def(args.patched)
    routed = Def(args.routed)
    changed = read_names(args.changed)
    for name in changed:
        statement = routed.sections["NETS"].get(name)
        if statement is None:
            fail(f"net {name} is missing from {args.routed}")
        if connections(statement) != connections(design.sections["NETS"][name]):
            fail(f"net {name} has other pins in {args.routed} than in {args.patched}")
        if "+ ROUTED" not in statement and len(connections(statement)) > 1:
            fail(f"net {name} was not routed")
        design.sections["NETS"][name] = statement
    used = {token for name in changed for token in TOKEN.findall(routed.sections["NETS"][name])}
    for name, statement in routed.sections.get("VIAS", {}).items():
        if name in used and name not in design.sections.get("VIAS", {}):
            if "VIAS" not in design.sections:
                design.add_section("VIAS", "COMPONENTS")
            design.sections["VIAS"][name] = statement
            print(f"via {name} added from the routed DEF")
    design.write(args.output)
    print(f"spliced nets: {len(changed)} into {args.output}")


def compare(args):
    start = Def(args.start)
    final = Def(args.final)
    changed = read_names(args.changed)
    differences = []
    if [part for part in start.parts if part not in SECTIONS] != [part for part in final.parts if part not in SECTIONS]:
        differences.append("header or section order")
    for section in sorted(set(start.sections) | set(final.sections)):
        before, after = start.sections.get(section, {}), final.sections.get(section, {})
        for name in sorted(set(before) | set(after)):
            if before.get(name) == after.get(name):
                continue
            if section == "NETS" and name in changed:
                continue
            if section == "VIAS" and name not in before:
                print(f"new via {name}")
                continue
            word = "added" if name not in before else "removed" if name not in after else "changed"
            differences.append(f"{section} {name} {word}")
    if differences:
        print("\n".join(f"held but different: {line}" for line in differences[:20]))
        fail(f"{len(differences)} statements outside the changed nets differ from {args.start}")
    rewired = [name for name in changed if start.sections["NETS"].get(name) != final.sections["NETS"].get(name)]
    for section, statements in sorted(start.sections.items()):
        equal = sum(statement == final.sections[section].get(name) for name, statement in statements.items())
        print(f"held {section}: {equal} statements equal")
    print(f"changed nets: {len(rewired)} of {len(changed)} differ: {' '.join(rewired)}")
    with open(args.exceptions, "w") as file:
        file.write("# Nets that the spare trial rewired and routed, written by flow/def_splice.py\n")
        file.write("[frozen]\nexcept = [\n")
        file.writelines(f'  "{name.replace(chr(92), "")}",\n' for name in rewired)
        file.write("]\n")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold", help="every net but the changed ones as special wiring")
    step.add_argument("patched")
    step.add_argument("changed")
    step.add_argument("output")
    step = steps.add_parser("splice", help="the changed nets' routed wiring into the patched DEF")
    step.add_argument("patched")
    step.add_argument("routed")
    step.add_argument("changed")
    step.add_argument("output")
    step = steps.add_parser("compare", help="the final DEF against the start, and the frozen exceptions")
    step.add_argument("start")
    step.add_argument("final")
    step.add_argument("changed")
    step.add_argument("exceptions")
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[args.step](args)


if __name__ == "__main__":
    main()
