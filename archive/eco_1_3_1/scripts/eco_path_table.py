#!/usr/bin/env python3
# ============================================================================
# eco_path_table.py : before-and-after slack through the changed nets
# ============================================================================

import os
import re
import sys

before_dir, after_dir = sys.argv[1], sys.argv[2]
LINE = re.compile(r"^path (\S+)\s+(absent|setup\s+(\S+)(?: \S+)?\s+hold\s+(\S+)(?: \S+)?)$")


def read(folder, corner, grade):
    path = os.path.join(folder, f"{corner}_{grade}.log")
    slacks = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("path "):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"FAIL: unparsed line in {path}: {line.strip()}")
            name = match.group(1).replace("\\", "")
            if match.group(2) == "absent":
                slacks[name] = None
            else:
                slacks[name] = (match.group(3), match.group(4))
    if not slacks:
        sys.exit(f"FAIL: no path lines in {path}")
    return slacks


columns = [("slow", "150", 0), ("slow", "140", 0), ("fast", "150", 1)]
tables = {(folder, corner, grade): read(folder, corner, grade)
          for folder in (before_dir, after_dir) for corner, grade, _ in columns}
names = list(tables[(after_dir, "slow", "150")])


def cell(folder, corner, grade, index, name):
    value = tables[(folder, corner, grade)].get(name)
    if value is None:
        return "new" if folder == before_dir else "absent"
    return value[index]


rows = [["Net", "Setup 6.666 ns", "Setup 7.142 ns", "Hold fast, 6.666 ns"]]
for name in names:
    row = [name]
    for corner, grade, index in columns:
        row.append(f"{cell(before_dir, corner, grade, index, name)} / {cell(after_dir, corner, grade, index, name)}")
    rows.append(row)
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
print(rule)
for row in rows[1:]:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
