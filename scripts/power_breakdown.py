#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by class, unit, flop and net
# ============================================================================

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder of one configuration")
parser.add_argument("--netlist", help="routed netlist, default RUN/layout/final.v")
parser.add_argument("--out", required=True, help="output prefix for .txt and .json")
arguments = parser.parse_args()

CLOCK_PORTS = ("core_clk", "host_clk", "fe_clk", "scan_clk")
HOLD_DEPTH = 3


def fail(message):
    sys.exit("FAIL: " + message)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# ============================================================================
# Liberty cells
# ============================================================================

# Only the group structure and simple attributes are read. Tables and other
# complex attributes are skipped.
LIBERTY_TOKEN = re.compile(r'(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{|(?P<close>\})'
                           r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind, name = match.group("group"), match.group("name").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "ff": False, "latch": False,
                                               "icg": False, "memory": False})
            elif cell and kind in ("pin", "bus") and len(stack) == 3:
                pin = cell["pins"].setdefault(re.sub(r"\[.*\]$", "", name), {})
            elif cell and kind in ("ff", "latch", "memory"):
                cell[kind] = True
        elif match.group("close"):
            if not stack:
                fail("unbalanced braces in " + path)
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        else:
            key, value = match.group("key"), match.group("value").strip('"')
            if pin is not None and len(stack) == 3:
                if key in ("direction", "function"):
                    pin[key] = value
                elif key in ("clock", "clock_gate_clock_pin", "clock_gate_out_pin"):
                    pin[key] = value == "true"
            elif cell is not None and key == "clock_gating_integrated_cell":
                cell["icg"] = True
    if stack:
        fail("unterminated group in " + path)


power_script = read(arguments.run + "/power/power.tcl")
libraries = re.search(r"set ::so::libs \[list ([^\]]*)\]", power_script)
if not libraries:
    fail("no Liberty list in power/power.tcl")
liberty = {}
for path in re.findall(r'"([^"]+)"', libraries.group(1)):
    read_liberty(path, liberty)

# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
                           r"|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([().,;{}:])|(\S)")


def tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, index, number, mark, other = match.groups()
        if other:
            fail("unexpected character %r in the netlist" % other)
        if escaped:
            yield "name", escaped
        elif word:
            yield "name", word
        elif index:
            yield "index", index.replace(" ", "")
        elif number:
            yield "number", number
        else:
            yield "mark", mark


netlist_path = arguments.netlist or arguments.run + "/layout/final.v"
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(netlist_path), flags=re.S)
stream = list(tokens(text))

cell_of = {}
connections = collections.defaultdict(list)
ports = {}
vectors = {}
position = 0


def statement():
    global position
    start = position
    while stream[position] != ("mark", ";"):
        position += 1
    position += 1
    return stream[start:position - 1]


def net_bits(parts):
    bits, count = [], 0
    while count < len(parts):
        kind, value = parts[count]
        if kind == "name":
            if count + 1 < len(parts) and parts[count + 1][0] == "index":
                bits.append(value + parts[count + 1][1])
                count += 1
            elif value in vectors:
                high, low = vectors[value]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (value, bit) for bit in range(high, low + step, step))
            else:
                bits.append(value)
        elif kind == "number":
            bits.append(None)
        elif (kind, value) not in (("mark", "{"), ("mark", "}"), ("mark", ",")):
            fail("cannot read connection %r" % (parts,))
        count += 1
    return bits


while position < len(stream):
    kind, word = stream[position]
    if word in ("module", "wire", "input", "output", "inout"):
        parts = statement()
        if word == "module":
            continue
        index = [value for kind, value in parts if kind == "index"]
        names = [value for kind, value in parts[1:] if kind == "name"]
        for name in names:
            if index:
                high, low = map(int, index[0][1:-1].split(":"))
                vectors[name] = (high, low)
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if word != "wire":
                for bit in bits:
                    ports[bit] = word
        continue
    if word == "endmodule":
        position += 1
        continue
    if word in ("assign", "supply0", "supply1", "tri"):
        fail("netlist statement '%s' is not read" % word)
    parts = statement()
    if len(parts) < 3 or parts[2] != ("mark", "("):
        fail("cannot read netlist statement at %r" % (parts[:4],))
    master, instance = parts[0][1], parts[1][1]
    if instance in cell_of:
        fail("instance %s appears twice" % instance)
    cell_of[instance] = master
    count = 3
    while count < len(parts) - 1:
        if parts[count] == ("mark", ","):
            count += 1
            continue
        if parts[count] != ("mark", ".") or parts[count + 2] != ("mark", "("):
            fail("cannot read pins of %s" % instance)
        pin = parts[count + 1][1]
        depth, end = 1, count + 3
        while depth:
            if parts[end] == ("mark", "("):
                depth += 1
            elif parts[end] == ("mark", ")"):
                depth -= 1
            end += 1
        bits = net_bits(parts[count + 3:end - 1])
        if len(bits) == 1:
            connections[instance].append((pin, bits[0]))
        else:
            for offset, bit in enumerate(bits):
                connections[instance].append(("%s[%d]" % (pin, len(bits) - 1 - offset), bit))
        count = end

# Drivers and loads of each net
driver = {}
loads = collections.defaultdict(list)
for name, direction in ports.items():
    if direction == "input":
        driver[name] = ("", name)
    else:
        loads[name].append(("", name))
for instance, pins in connections.items():
    master = liberty.get(cell_of[instance])
    if master is None:
        fail("no Liberty cell %s for %s" % (cell_of[instance], instance))
    for pin, net in pins:
        if net is None:
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in master["pins"] or "direction" not in master["pins"][base]:
            fail("no direction for pin %s of %s" % (pin, cell_of[instance]))
        if master["pins"][base]["direction"] == "output":
            if net in driver:
                fail("net %s has two drivers" % net)
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))


def pin_info(instance, pin):
    return liberty[cell_of[instance]]["pins"][re.sub(r"\[\d+\]$", "", pin)]


def outputs(instance):
    return [(pin, net) for pin, net in connections[instance]
            if net is not None and pin_info(instance, pin)["direction"] == "output"]


def inputs(instance):
    return [(pin, net) for pin, net in connections[instance]
            if net is not None and pin_info(instance, pin)["direction"] != "output"]


def kind_of(instance):
    master = liberty[cell_of[instance]]
    if master["memory"]:
        return "macro"
    if master["icg"]:
        return "gate"
    if master["ff"] or master["latch"]:
        return "register"
    return "logic"


# ============================================================================
# Sign-off power and activity
# ============================================================================

power = {}
table = read(arguments.run + "/power/instances.tsv").splitlines()
if not table or table[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                         "leakage_w", "total_w"]:
    fail("unexpected header in power/instances.tsv")
for line in table[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail("cannot read power line %r" % line)
    if fields[0] in power:
        fail("instance %s appears twice in power/instances.tsv" % fields[0])
    power[fields[0]] = [float(value) for value in fields[2:]]
# Filler cells are left out of the netlist and draw nothing.
missing = set(cell_of) - set(power)
missing |= {instance for instance in set(power) - set(cell_of) if any(power[instance])}
if missing:
    fail("%d instances differ between the netlist and power/instances.tsv, e.g. %s"
         % (len(missing), sorted(missing)[0]))
file_total = sum(values[3] for values in power.values())
power = {instance: power[instance] for instance in cell_of}

activity = {}
text = read(arguments.run + "/activity/activity.tcl")
for name, rate, high in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', text, flags=re.M):
    activity[name.replace("\\", "")] = (float(rate), float(high))
if len(activity) != text.count('set "::so::activity('):
    fail("cannot read every line of activity/activity.tcl")
if "core_clk" not in activity:
    fail("no core_clk activity in activity/activity.tcl")
core_hz = activity["core_clk"][0] / 2


def pin_activity(instance, pin):
    name = instance + "." + pin if instance else pin
    if name not in activity:
        fail("no activity for %s" % name)
    return activity[name]


report = json.loads(read(arguments.run + "/report.json"))
signoff_mw = {key: report["figures"].get(key + "_power_mw") for key in
              ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")}
signoff_mw["total"] = report["figures"].get("power_mw")
if None in signoff_mw.values():
    fail("no power figures in report.json")

# ============================================================================
# Clock network
# ============================================================================

# Walk from each clock port through buffers, inverters, muxes, delay cells
# and gates. Register and macro clock pins and gate clock pins are sinks.
reached = set()
sinks = set()
for port in CLOCK_PORTS:
    if port not in driver:
        fail("no clock port %s in the netlist" % port)
    queue = [port]
    while queue:
        net = queue.pop()
        for instance, pin in loads[net]:
            if not instance:
                continue
            info, kind = pin_info(instance, pin), kind_of(instance)
            if kind == "gate":
                if info.get("clock_gate_clock_pin"):
                    sinks.add((instance, pin))
                    if instance not in reached:
                        reached.add(instance)
                        queue.extend(net for _, net in outputs(instance))
            elif kind in ("register", "macro"):
                if info.get("clock"):
                    sinks.add((instance, pin))
            elif instance not in reached and any(info.get("direction") == "output" for info in
                                                 liberty[cell_of[instance]]["pins"].values()):
                reached.add(instance)
                queue.extend(net for _, net in outputs(instance))

# Logic that a clock reaches only as data is not part of the tree. Cells
# that lead nowhere, such as the tree's balancing loads, are.
def drives_data(load, pin):
    if not load:
        return True
    if load in reached:
        return load in data
    return (load, pin) not in sinks and kind_of(load) != "logic"


data = set()
changed = True
while changed:
    changed = False
    for instance in reached - data:
        if kind_of(instance) == "gate":
            continue
        for _, net in outputs(instance):
            if any(drives_data(load, pin) for load, pin in loads[net]):
                data.add(instance)
                changed = True
                break
tree = reached - data
changed = True
while changed:
    changed = False
    for instance in data - tree:
        for _, net in outputs(instance):
            if any((load, pin) in sinks or load in tree for load, pin in loads[net] if load):
                tree.add(instance)
                changed = True
                break

# Owner of each tree cell and sink: the nearest gate above it, else its root
owner, root_of = {}, {}
for port in CLOCK_PORTS:
    queue = collections.deque([(port, port)])
    while queue:
        net, group = queue.popleft()
        for instance, pin in loads[net]:
            if not instance or instance in owner:
                continue
            if instance in tree:
                if kind_of(instance) == "gate":
                    if not pin_info(instance, pin).get("clock_gate_clock_pin"):
                        continue
                    owner[instance] = instance
                else:
                    owner[instance] = group
                root_of[instance] = port
                queue.extend((net, owner[instance]) for _, net in outputs(instance))
            elif (instance, pin) in sinks:
                owner[instance], root_of[instance] = group, port

# ============================================================================
# Classes
# ============================================================================


def class_of(instance):
    kind = kind_of(instance)
    if kind == "macro":
        return "macro"
    if kind == "gate" or instance in tree:
        return "clock"
    if kind == "register":
        return "sequential"
    return "combinational"


def milliwatts(values):
    return [round(value * 1e3, 6) for value in values]


CLASSES = ("clock", "sequential", "combinational", "macro")
class_sum = {name: [0.0] * 4 for name in CLASSES}
for instance, (internal, switching, leakage, _) in power.items():
    row = class_sum[class_of(instance)]
    for column, value in enumerate((internal, switching, leakage, internal + switching + leakage)):
        row[column] += value
table_total = sum(values[3] for values in class_sum.values())

# ============================================================================
# Units
# ============================================================================

units = {instance.split(".")[0] for instance in cell_of
         if "." in instance and kind_of(instance) != "logic"}


def name_unit(name):
    if name.startswith("spare_"):
        return "spares"
    head = name.split(".")[0]
    return head if "." in name and head in units else None


unit_of = {}
for instance in cell_of:
    if class_of(instance) == "clock":
        continue
    unit = name_unit(instance)
    if unit is None and kind_of(instance) == "register":
        unit = "top"
    if unit is None:
        unit = next((name_unit(net) for _, net in outputs(instance) if name_unit(net)), None)
    if unit:
        unit_of[instance] = unit

# Unnamed logic takes the unit of the cells that it feeds, else of its drivers.
for forward in (False, True):
    frontier = list(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            nets = outputs(instance) if forward else inputs(instance)
            for _, net in nets:
                neighbours = [load for load, _ in loads[net]] if forward else [driver.get(net, ("",))[0]]
                for neighbour in neighbours:
                    if neighbour and neighbour not in unit_of and class_of(neighbour) == "combinational":
                        votes[neighbour][unit_of[instance]] += 1
        for instance, counter in votes.items():
            unit_of[instance] = max(sorted(counter), key=counter.get)
        frontier = list(votes)
for instance in cell_of:
    if class_of(instance) != "clock" and instance not in unit_of:
        unit_of[instance] = "top"

# Clock tree under a gate counts for the gate's unit, the rest for its root.
unit_rows = collections.defaultdict(lambda: collections.Counter())
for instance, values in power.items():
    total = sum(values[:3])
    if class_of(instance) == "clock":
        group = owner.get(instance)
        if group is None:
            fail("clock cell %s has no gate or root" % instance)
        row = (name_unit(group) or "top") if group not in CLOCK_PORTS else group + " tree"
        unit_rows[row]["clock"] += total
    else:
        unit_rows[unit_of[instance]][class_of(instance)] += total

clock_groups = {}
for instance in tree:
    group = owner[instance]
    entry = clock_groups.setdefault(group, {"root": root_of[instance], "cells": 0, "sinks": 0,
                                            "tree_mw": 0.0, "sink_mw": 0.0, "duty": 1.0})
    entry["cells"] += 1
    entry["tree_mw"] += sum(power[instance][:3]) * 1e3
for instance in cell_of:
    if kind_of(instance) in ("register", "macro") and instance in owner:
        entry = clock_groups[owner[instance]]
        entry["sinks"] += 1
        entry["sink_mw"] += sum(power[instance][:3]) * 1e3
for group, entry in clock_groups.items():
    if group not in CLOCK_PORTS:
        out_pin = next(pin for pin, _ in outputs(group) if pin_info(group, pin).get("clock_gate_out_pin"))
        entry["duty"] = pin_activity(group, out_pin)[0] / activity[entry["root"]][0]

# ============================================================================
# Flops
# ============================================================================


def output_function(instance):
    return " ".join(pin_info(instance, pin).get("function", "") for pin, _ in outputs(instance))


def holds_own_value(instance):
    own = {net for _, net in outputs(instance)}
    data = dict(connections[instance]).get("D")
    best = {}
    stack = [(data, 0)]
    while stack:
        net, depth = stack.pop()
        if net is None or best.get(net, HOLD_DEPTH + 1) <= depth:
            continue
        best[net] = depth
        if net in own:
            return True
        source = driver.get(net, ("",))[0]
        if not source or kind_of(source) != "logic" or source in tree or "^" in output_function(source):
            continue
        sources = inputs(source)
        step = 0 if len(sources) == 1 else 1
        if depth + step <= HOLD_DEPTH:
            stack.extend((net, depth + step) for _, net in sources)
    return False


FLOP_CLASSES = ("gated", "hold mux", "every cycle", "unclocked")
flop_class = {}
flop_rows = {name: [0, 0.0] for name in FLOP_CLASSES}
groups = {}
tagged = tagged_hold = untagged_hold = 0
for instance in sorted(cell_of):
    if kind_of(instance) != "register":
        continue
    if instance not in owner:
        kind = "unclocked"
    elif owner[instance] not in CLOCK_PORTS:
        kind = "gated"
    elif holds_own_value(instance):
        kind = "hold mux"
    else:
        kind = "every cycle"
    flop_class[instance] = kind
    milliwatt = sum(power[instance][:3]) * 1e3
    flop_rows[kind][0] += 1
    flop_rows[kind][1] += milliwatt
    if re.search(r"\$_[A-Z]*DFF[A-Z]*E_", instance):
        tagged += 1
        tagged_hold += kind == "hold mux"
    else:
        untagged_hold += kind == "hold mux"

    base = "spare flops" if instance.startswith("spare_") else re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])
    clock_pin = next(pin for pin, _ in inputs(instance) if pin_info(instance, pin).get("clock"))
    driven = dict(outputs(instance))
    q_pin = "Q" if "Q" in driven else next(iter(driven), None)
    entry = groups.setdefault(base, {"bits": 0, "mw": 0.0, "classes": collections.Counter(),
                                     "gates": set(), "clock": 0.0, "change": 0.0})
    entry["bits"] += 1
    entry["mw"] += milliwatt
    entry["classes"][kind] += 1
    if kind == "gated":
        entry["gates"].add(owner[instance])
    root = root_of.get(instance)
    entry["clock"] += pin_activity(instance, clock_pin)[0] / activity[root][0] if root else 0.0
    entry["change"] += pin_activity(instance, q_pin)[0] / core_hz if q_pin else 0.0

# ============================================================================
# SRAM enables
# ============================================================================

srams = []
for instance in sorted(cell_of):
    if kind_of(instance) != "macro":
        continue
    enables = sorted(pin for pin in liberty[cell_of[instance]]["pins"]
                     if re.fullmatch(r"[A-Z]_(MEN|REN|WEN)", pin))
    if not enables:
        fail("no MEN, REN or WEN pins in Liberty cell %s" % cell_of[instance])
    for pin in enables:
        rate, high = pin_activity(instance, pin)
        srams.append({"macro": instance, "cell": cell_of[instance], "pin": pin, "duty": high,
                      "per_cycle": rate / core_hz, "macro_mw": sum(power[instance][:3]) * 1e3})

# ============================================================================
# Nets by switching power
# ============================================================================

nets = []
for instance, values in power.items():
    driven = outputs(instance)
    if values[1] <= 0 or not driven:
        continue
    name = driven[0][1] + ("" if len(driven) == 1 else " (+%d)" % (len(driven) - 1))
    nets.append({"net": name, "driver": instance, "cell": cell_of[instance],
                 "fanout": sum(len(loads[net]) for _, net in driven),
                 "switching_mw": values[1] * 1e3,
                 "toggle_mhz": sum(pin_activity(instance, pin)[0] for pin, _ in driven) / 1e6})
nets = sorted(nets, key=lambda entry: -entry["switching_mw"])
signal_nets = [entry for entry in nets if entry["driver"] not in tree][:20]
nets = nets[:20]

# ============================================================================
# Report
# ============================================================================

lines = []


def show(title, header, rows):
    rows = [[("%.3f" % cell) if isinstance(cell, float) else str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines.extend(["", title, ""])
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


lines.append("Run %s, core clock %.3f MHz from the workload" % (arguments.run, core_hz / 1e6))

rows = [[name] + [value * 1e3 for value in class_sum[name]] + [signoff_mw[name]] for name in CLASSES]
rows.append(["total"] + [sum(class_sum[name][column] for name in CLASSES) * 1e3 for column in range(4)]
            + [signoff_mw["total"]])
show("Power by class (mW)", ["class", "internal", "switching", "leakage", "total", "sign-off"], rows)
lines.append("")
lines.append("Sum of total_w in power/instances.tsv: %.3f mW, sum of the classes: %.3f mW"
             % (file_total * 1e3, table_total * 1e3))

unit_columns = ("sequential", "combinational", "macro", "clock")
rows = sorted(([unit] + [counter[column] * 1e3 for column in unit_columns] + [sum(counter.values()) * 1e3]
               for unit, counter in unit_rows.items()), key=lambda row: -row[-1])
show("Power by unit (mW; clock is the tree under the unit's gates)", ["unit", *unit_columns, "total"], rows)

rows = sorted(([group, entry["root"], entry["cells"], entry["sinks"], entry["duty"], entry["tree_mw"],
                entry["sink_mw"]] for group, entry in clock_groups.items()), key=lambda row: -row[5])
show("Clock tree by gate or root (mW; duty is the gated clock's rate against its root's)",
     ["gate or root", "root", "cells", "sinks", "duty", "tree mW", "sinks mW"], rows)

rows = [[name, flop_rows[name][0], flop_rows[name][1]] for name in FLOP_CLASSES]
show("Flops by how they hold a value (mW)", ["class", "flops", "power"], rows)
lines.append("")
lines.append("Flops with an enable in their synthesis name: %d, found as hold mux: %d; hold mux without one: %d"
             % (tagged, tagged_hold, untagged_hold))

rows = []
for base, entry in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
    kinds = "/".join("%s %d" % (kind, count) for kind, count in sorted(entry["classes"].items()))
    gate = ",".join(sorted(entry["gates"])) if entry["gates"] else "-"
    rows.append([base, entry["bits"], kinds, gate, entry["mw"], entry["clock"] / entry["bits"],
                 entry["change"] / entry["bits"]])
show("Register groups (mW; clock is the clock pin's rate against its root's; change is Q transitions "
     "per bit per core cycle)", ["group", "bits", "classes", "gate", "power", "clock", "change"], rows)

rows = [[entry["macro"], entry["pin"], entry["duty"], "%.4f" % entry["per_cycle"], entry["macro_mw"]]
        for entry in srams]
show("SRAM enables (duty is the probability of one; toggles per core cycle)",
     ["macro", "pin", "duty", "toggles", "macro mW"], rows)

rows = [[entry["net"], entry["driver"], entry["cell"], entry["fanout"], entry["switching_mw"],
         entry["toggle_mhz"]] for entry in nets]
show("Nets with the most switching power (mW; toggle rate in million transitions per second)",
     ["net", "driver", "cell", "fanout", "switching", "toggle"], rows)

rows = [[entry["net"], entry["driver"], entry["cell"], entry["fanout"], entry["switching_mw"],
         entry["toggle_mhz"]] for entry in signal_nets]
show("Nets outside the clock tree with the most switching power", ["net", "driver", "cell", "fanout",
                                                                 "switching", "toggle"], rows)

with open(arguments.out + ".txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
summary = {
    "run": arguments.run,
    "core_mhz": core_hz / 1e6,
    "total_mw": table_total * 1e3,
    "signoff_mw": signoff_mw,
    "classes": {name: dict(zip(("internal", "switching", "leakage", "total"), milliwatts(class_sum[name])))
                for name in CLASSES},
    "units": {unit: {column: counter[column] * 1e3 for column in unit_columns} for unit, counter in unit_rows.items()},
    "clock_groups": clock_groups,
    "flop_classes": {name: {"flops": flop_rows[name][0], "mw": flop_rows[name][1]} for name in FLOP_CLASSES},
    "register_groups": {base: {"bits": entry["bits"], "mw": entry["mw"], "classes": dict(entry["classes"]),
                               "gates": sorted(entry["gates"]), "clock": entry["clock"] / entry["bits"],
                               "change": entry["change"] / entry["bits"]} for base, entry in groups.items()},
    "srams": srams,
    "nets": nets,
    "signal_nets": signal_nets,
}
with open(arguments.out + ".json", "w") as handle:
    json.dump(summary, handle, indent=1, sort_keys=True)
print("\n".join(lines))

if abs(table_total - file_total) > 1e-5:
    fail("the classes sum to %.4f mW, power/instances.tsv to %.4f mW" % (table_total * 1e3, file_total * 1e3))
if flop_rows["unclocked"][0]:
    fail("%d flops are reached by no clock port" % flop_rows["unclocked"][0])
