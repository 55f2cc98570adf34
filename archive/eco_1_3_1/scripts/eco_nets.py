#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : routed length by layer of the ECO's changed nets
# ============================================================================

import re
import sys

def_path, names_path = sys.argv[1], sys.argv[2]
with open(names_path) as file:
    names = [line.strip() for line in file if line.strip()]
with open(def_path) as file:
    text = file.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
nets_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
statements = {}
for statement in re.findall(r"^\s+- .*?;\s*$", nets_text, re.M | re.S):
    statements[statement.split()[1]] = statement

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
total = 0.0
print(f"{'net':<42} {'pins':>4} {'length um':>10}  layers")
for name in names:
    statement = statements.get(name)
    if statement is None:
        print(f"{name.replace(chr(92), ''):<42} {'-':>4} {'absent':>10}")
        continue
    head, _, wiring = statement.partition("+ ROUTED")
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+")[0]))
    lengths = {}
    for segment in re.split(r"\bNEW\b", wiring) if wiring else []:
        words = segment.split()
        if not words or "RECT" in segment.split("(")[0]:
            continue
        layer = words[0]
        previous = None
        for x_text, y_text in POINT.findall(segment):
            if x_text == "RECT":
                break
            x = previous[0] if x_text == "*" else float(x_text) / units
            y = previous[1] if y_text == "*" else float(y_text) / units
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0.0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    length = sum(lengths.values())
    total += length
    layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()) if value > 0)
    print(f"{name.replace(chr(92), ''):<42} {pins:>4} {length:>10.1f}  {layers or '-'}")
print(f"changed nets {len(names)}, routed length {total:.1f} um")
