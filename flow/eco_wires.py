#!/usr/bin/env python3
# ============================================================================
# eco_wires.py : changed nets of a spliced DEF, for an incremental read
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_splice import Def, fail, read_names  # noqa: E402

spliced_path, start_path, changed_path, output_path = sys.argv[1:5]
spliced = Def(spliced_path)
start = Def(start_path)
changed = read_names(changed_path)

# Only the header lines that name the design; rows, tracks and every other
# section stay as the start database holds them
header = [line for line in spliced.parts[0].splitlines()
          if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) ", line)]
if len(header) != 5:
    fail(f"{spliced_path}: header lines {header}")

nets = spliced.sections["NETS"]
missing = [name for name in changed if name not in nets]
if missing:
    fail(f"changed nets missing from {spliced_path}: {missing[:5]}")
vias = {name: statement for name, statement in spliced.sections.get("VIAS", {}).items()
        if name not in start.sections.get("VIAS", {})}

lines = header[:]
if vias:
    lines.append(f"VIAS {len(vias)} ;")
    lines.extend(vias.values())
    lines.append("END VIAS")
lines.append(f"NETS {len(changed)} ;")
lines.extend(nets[name] for name in changed)
lines.append("END NETS")
lines.append("END DESIGN")
with open(output_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"changed wiring: {len(changed)} nets, {len(vias)} new vias into {output_path}")
