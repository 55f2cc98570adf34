#!/usr/bin/env python3
# ============================================================================
# clock_arrival_summary.py : spread of register clock arrivals by clock gate
# ============================================================================
"""Reads the file of scripts/clock_arrivals.tcl and prints the arrivals in
0.1 ns bins, then each clock gate (or '-' for the registers behind no gate)
with registers after HIGH or before LOW, with its register count, latest,
mean and earliest arrival, the gate's output arrival and what drives it.

    python3 scripts/clock_arrival_summary.py arrivals.txt [HIGH [LOW]]
"""
import collections
import statistics
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_arrival_summary.py ARRIVALS [HIGH [LOW]]")
    high = float(sys.argv[2]) if len(sys.argv) > 2 else 2.70
    low = float(sys.argv[3]) if len(sys.argv) > 3 else 2.20
    rows = []
    with open(sys.argv[1]) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 11:
                sys.exit(f"FAIL: line {number} has {len(fields)} fields, not 11")
            rows.append(fields)
    if not rows:
        sys.exit("FAIL: no arrivals")
    arrivals = [float(row[0]) for row in rows]
    print(f"registers {len(rows)}: {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
          f"mean {statistics.mean(arrivals):.3f} ns, spread {max(arrivals) - min(arrivals):.3f} ns")
    bins = collections.Counter(int(value * 10) for value in arrivals)
    for key in sorted(bins):
        print(f"  {key / 10:.1f} to {(key + 1) / 10:.1f} ns: {bins[key]}")
    gates = collections.defaultdict(list)
    for row in rows:
        gates[row[7]].append(row)
    print(f"gates with registers after {high:.2f} ns or before {low:.2f} ns")
    for gate, members in sorted(gates.items(), key=lambda item: -max(float(row[0]) for row in item[1])):
        values = [float(row[0]) for row in members]
        late = sum(1 for value in values if value > high)
        early = sum(1 for value in values if value < low)
        if not late and not early:
            continue
        where = ("behind no gate, on the taps' trees" if gate == "-" else
                 f"gate output {float(members[0][8]):.3f} ns, driven by {members[0][9]}")
        print(f"  {gate:48s} {len(values):4d} registers, {late:4d} late, {early:4d} early, "
              f"{max(values):.3f} / {statistics.mean(values):.3f} / {min(values):.3f} ns, {where}")


if __name__ == "__main__":
    main()
