#!/usr/bin/env python3
# ============================================================================
# offset_table.py : SRAM clock offset table for the constraints
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("slow_log", help="scripts/clock_report.tcl output at the slow corner")
parser.add_argument("fast_log", help="scripts/clock_report.tcl output at the fast corner")
parser.add_argument("slow_paths", help="offset path file of the slow clock report")
parser.add_argument("fast_paths", help="offset path file of the fast clock report")
parser.add_argument("--grade", required=True, help="speed grade of the clock reports (140 or 150)")
parser.add_argument("--run", required=True, help="run name and commit, for the header")
parser.add_argument("--name", default="sqm_offsets.sdc", help="file name for the banner")
arguments = parser.parse_args()

CORNERS = ("slow", "fast")
KINDS = (("hold_in", "hold in"), ("setup_in", "setup in"), ("setup_out", "read"))
MACROS = 8

# ============================================================================
# Clock reports
# ============================================================================

summary = re.compile(r"^SLACK (\S+) +(slow|fast) offset (\S+) hold_in (\S+) setup_in (\S+) setup_out (\S+)$")
verdict = re.compile(r"^(PASS|FAIL) offset (\S+) .*; (\d+) hold cells on (\d+) inputs")
insertion = re.compile(r"^(PASS|FAIL) insertion_delay +(\S+ ns) at \S+, limit (\S+)$")
heading = re.compile(r"^core_clk at the (slow|fast) corner, grade (\S+) \((\S+) ns\),")
offsets = {}
periods = set()
verdicts = {}
hold_cells = {}
insertion_delay = None
for path, corner in ((arguments.slow_log, "slow"), (arguments.fast_log, "fast")):
    with open(path) as handle:
        for line in handle:
            match = heading.match(line)
            if match:
                if match.group(1) != corner or match.group(2) != arguments.grade:
                    sys.exit("FAIL: %s is the report of grade %s at the %s corner, not grade %s at the %s corner"
                             % (path, match.group(2), match.group(1), arguments.grade, corner))
                periods.add(match.group(3))
            match = summary.match(line.strip())
            if match:
                if match.group(2) != corner:
                    sys.exit("FAIL: %s holds a %s line" % (path, match.group(2)))
                offsets.setdefault(match.group(1), {})[corner] = match.group(3)
            match = verdict.match(line)
            if match:
                verdicts.setdefault(match.group(2), {})[corner] = match.group(1)
                hold_cells.setdefault(match.group(2), {})[corner] = match.group(3, 4)
            match = insertion.match(line.strip())
            if match and corner == "slow":
                insertion_delay = match.groups()
    found = sum(1 for macro in offsets.values() if corner in macro)
    if found != MACROS or sum(1 for macro in verdicts.values() if corner in macro) != MACROS:
        sys.exit("FAIL: %s gives %d macros, not %d" % (path, found, MACROS))

# ============================================================================
# Paths
# ============================================================================

# Each line: macro, path kind, slack, check, startpoint, endpoint
paths = {}
for path, corner in ((arguments.slow_paths, "slow"), (arguments.fast_paths, "fast")):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                if "grade %s " % arguments.grade not in line:
                    sys.exit("FAIL: %s is not of grade %s" % (path, arguments.grade))
                continue
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit("FAIL: %s:%d is not a path line" % (path, number))
            macro, kind, slack, check, start, end = fields
            paths.setdefault((macro, kind, corner), {})[end] = (float(slack), float(check), start)

if len(periods) != 1:
    sys.exit("FAIL: the clock reports name no single period for grade %s" % arguments.grade)
period = periods.pop()

if insertion_delay is None:
    sys.exit("FAIL: %s gives no insertion delay" % arguments.slow_log)

for macro in offsets:
    for kind, _ in KINDS:
        for corner in CORNERS:
            if not paths.get((macro, kind, corner)):
                sys.exit("FAIL: no %s path of %s at the %s corner" % (kind, macro, corner))


def worst(macro, kind, corner):
    ends = paths[(macro, kind, corner)]
    return min(ends, key=lambda end: ends[end][0])


def slack(macro, kind, corner, end):
    found = paths[(macro, kind, corner)].get(end)
    return "%+.3f" % found[0] if found else "none"


# ============================================================================
# Table
# ============================================================================

rule = "# " + "-" * 76
print("# " + "=" * 76)
print("# %s : scheduled SRAM clock offsets" % arguments.name)
print("# " + "=" * 76)
print()
print("# Generated by scripts/offset_table.py from scripts/clock_report.tcl on the")
print("# final database of %s." % arguments.run)
print("#")
print("# The SRAM clock pins hang on an early branch of core_clk, one per macro,")
print("# built by flow/cts.tcl. No command is needed, because the offsets are built")
print("# into the tree. The offset is the mean register clock arrival less the")
print("# macro's clock arrival. It has no window. Every macro input must meet hold")
print("# at both corners without hold buffers on its paths, every input must meet")
print("# setup, every read path (macro output to register) must meet setup, and the")
print("# register insertion delay must stay within 2.7 ns.")
print("#")
print("# The setup slack below is for the %s MHz grade, with core_clk at %s ns."
      % (arguments.grade, period))
print("# The offsets and the hold slack do not depend on the period.")
print("#")
print("# Register insertion delay at the slow corner: %s, limit %s ns (%s)."
      % (insertion_delay[1], insertion_delay[2], "met" if insertion_delay[0] == "PASS" else "missed"))
print("#")
print("# For each path group of a macro the worst path of each corner is listed")
print("# with its slack at both corners, in ns. Check is the library hold or setup")
print("# time at its endpoint, at the corner where the path is worst. The rule")
print("# line gives the macro's part of the rule at each corner.")
for macro in sorted(offsets):
    holds = {corner: max(check for _, check, _ in paths[(macro, "hold_in", corner)].values()) for corner in CORNERS}
    state = ", ".join("%s %s" % ("met" if verdicts[macro][corner] == "PASS" else "missed", corner) for corner in CORNERS)
    print("#")
    print(rule)
    print("# %s" % macro)
    print(rule)
    print("#   offset      slow %s ns, fast %s ns" % (offsets[macro]["slow"], offsets[macro]["fast"]))
    print("#   reason      input hold of up to %.2f ns (slow) and %.2f ns (fast), to be met"
          % (holds["slow"], holds["fast"]))
    print("#               without hold buffers; the read path gains the offset")
    print("#   rule        %s; %s hold cells on %s inputs" % (state, *hold_cells[macro]["slow"]))
    print("#   %-10s %8s %8s %7s  %s" % ("path", "slow", "fast", "check", "start -> end"))
    for kind, label in KINDS:
        listed = []
        for corner in CORNERS:
            end = worst(macro, kind, corner)
            if end in listed:
                continue
            listed.append(end)
            _, check, start = paths[(macro, kind, corner)][end]
            print("#   %-10s %8s %8s %7.3f  %s -> %s" % (label, slack(macro, kind, "slow", end),
                                                     slack(macro, kind, "fast", end), check, start, end))
