#!/usr/bin/env python3
# ============================================================================
# model_arcs.py : port arcs of the timing models by group, as an RST table
# ============================================================================
#
# Usage: model_arcs.py SLOW.lib TYP.lib FAST.lib [--load PF] [--run NAME]
#
# Reads the padded models that flow/views.tcl and flow/liberty_pad.py write
# and prints, for each port group, the largest setup and hold arc of its
# inputs and the largest late and smallest early clock-to-output arc of its
# outputs, rise and fall alike, with the output arcs interpolated at the
# given load (default 0.02 pF). The table of the integration notes, section
# "Timing models", is printed by this script.
#
# Every timing group of a port must be understood: an unknown timing type,
# a table that is not scalar or one-dimensional in load, a port that no
# group names, or a group left empty fails the script.

import re
import sys

GROUPS = [
    ("fe inputs",    "in",  re.compile(r"^(fe_i|fe_q|fe_valid)(\[\d+\])?$")),
    ("host inputs",  "in",  re.compile(r"^(host_in_(data|first|valid)|host_out_ready)(\[\d+\])?$")),
    ("host outputs", "out", re.compile(r"^(host_out_(data|first|valid)|host_in_ready)(\[\d+\])?$")),
    ("scan inputs",  "in",  re.compile(r"^scan_in\[\d+\]$")),
    ("scan outputs", "out", re.compile(r"^scan_out\[\d+\]$")),
]
# Ports that are not judged here: clocks, resets, mode pins
OTHER = re.compile(r"^(core_clk|host_clk|fe_clk|scan_clk|core_rst_n|host_rst_n|fe_rst_n|scan_mode|scan_en|VDD|VSS)$")


def fail(msg):
    print(f"FAIL: {msg}")
    sys.exit(1)


def blocks(text, keyword):
    """Yield (name, body) of every 'keyword("name") { ... }' group."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    pos = 0
    while True:
        m = pattern.search(text, pos)
        if not m:
            return
        depth, i = 1, m.end()
        while depth:
            c = text[i]
            depth += (c == "{") - (c == "}")
            i += 1
        yield m.group(1), text[m.end():i - 1]
        pos = i


def table_value(body, name, load):
    m = re.search(name + r'\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', body, re.S)
    if not m:
        return None
    template, inner = m.group(1), m.group(2)
    values = [float(v) for v in re.search(r'values\s*\(\s*"([^"]*)"', inner).group(1).split(",")]
    if template == "scalar":
        if len(values) != 1:
            fail(f"scalar table {name} with {len(values)} values")
        return values[0]
    idx = re.search(r'index_1\s*\(\s*"([^"]*)"', inner)
    if not idx or "index_2" in inner:
        fail(f"table {name} ({template}) is not one-dimensional")
    index = [float(v) for v in idx.group(1).split(",")]
    if len(index) != len(values):
        fail(f"table {name}: {len(index)} indices, {len(values)} values")
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1]:
            f = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + f * (values[k + 1] - values[k])
    fail(f"load {load} outside table {name}")


def arcs(path, load):
    text = open(path).read()
    # [setup, hold, late, early] per group
    out = {g[0]: {"setup": [], "hold": [], "late": [], "early": []} for g in GROUPS}
    for pin, body in blocks(text, r"\bpin"):
        group = next((g for g in GROUPS if g[2].match(pin)), None)
        if group is None:
            if OTHER.match(pin):
                continue
            fail(f"{path}: port {pin} is in no group")
        timings = [b for _, b in blocks(body, r"\btiming")]
        if group[1] == "in":
            for t in timings:
                kind = re.search(r"timing_type\s*:\s*(\w+)", t).group(1)
                key = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
                if key is None:
                    fail(f"{path}: {pin} has timing type {kind}")
                for name in ("rise_constraint", "fall_constraint"):
                    v = table_value(t, name, load)
                    if v is None:
                        fail(f"{path}: {pin} {kind} without {name}")
                    out[group[0]][key].append(v)
        else:
            if len(timings) != 2:
                fail(f"{path}: output {pin} has {len(timings)} arcs, not 2")
            delays = []
            for t in timings:
                kind = re.search(r"timing_type\s*:\s*(\w+)", t).group(1)
                if kind != "rising_edge":
                    fail(f"{path}: {pin} has timing type {kind}")
                delays.append([table_value(t, n, load) for n in ("cell_rise", "cell_fall")])
                if None in delays[-1]:
                    fail(f"{path}: {pin} arc without cell_rise or cell_fall")
            late, early = sorted(delays, key=max, reverse=True)
            out[group[0]]["late"].extend(late)
            out[group[0]]["early"].extend(early)
    return out


def main():
    args = sys.argv[1:]
    load, run = 0.02, None
    if "--load" in args:
        i = args.index("--load")
        load = float(args[i + 1])
        del args[i:i + 2]
    if "--run" in args:
        i = args.index("--run")
        run = args[i + 1]
        del args[i:i + 2]
    if len(args) != 3:
        fail("usage: model_arcs.py SLOW.lib TYP.lib FAST.lib [--load PF] [--run NAME]")
    corners = [arcs(p, load) for p in args]
    print(f".. Generated by scripts/model_arcs.py at {load * 1000:g} fF"
          + (f" from the models of {run}" if run else ""))
    print()
    rule = "============  =========  " + "  ".join(["======================="] * 3)
    print(rule)
    print(f"{'Ports':<12}  {'Arc':<9}  {'slow':<23}  {'typical':<23}  {'fast':<23}".rstrip())
    print(rule)
    for name, direction, _ in GROUPS:
        keys = ("setup", "hold") if direction == "in" else ("late", "early")
        for key in keys:
            cells = []
            for c in corners:
                values = c[name][key]
                if not values:
                    fail(f"group {name} has no {key} arc")
                v = min(values) if key == "early" else max(values)
                cells.append(f"{v:.3f} ns")
            print(f"{name:<12}  {key:<9}  " + "  ".join(f"{x:<23}" for x in cells).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
