#!/usr/bin/env python3
# ============================================================================
# eco_spares_mark.py : used spares marked in the spare list
# ============================================================================

import sys

spare_list, used_list = sys.argv[1], sys.argv[2]
with open(used_list) as file:
    used = {line.strip() for line in file if line.strip() and not line.startswith("#")}
with open(spare_list) as file:
    lines = file.read().splitlines()
if not lines or "written by flow/spare_list.tcl" not in lines[0]:
    sys.exit(f"FAIL: {spare_list} has no spare list banner")

marked = set()
output = [lines[0] + ", used spares marked by flow/eco_spares_mark.py",
          "# A cell ending in [used] was taken into use by the packet start ECO"]
for line in lines[1:]:
    fields = line.split()
    if not line.startswith("#") and len(fields) > 1 and fields[1] in used:
        line += " [used]"
        marked.add(fields[1])
    output.append(line)
missing = sorted(used - marked)
if missing:
    sys.exit(f"FAIL: used spares missing from {spare_list}: {' '.join(missing)}")
with open(spare_list, "w") as file:
    file.write("\n".join(output) + "\n")
print(f"spare list: {len(marked)} used spares marked")
