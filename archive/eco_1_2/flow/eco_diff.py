#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : cell-level difference of two synthesized netlists
# ============================================================================
"""Writes the edit list of the functional ECO as Tcl.

Both netlists come from the same synthesis script, so a cell of the new
netlist that computes exactly what a cell of the released one computed,
from the same registers and ports, is taken over. Cells are compared by
their master's function and their inputs, from the registers outward, so
the names that synthesis gives to gates and nets play no part.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = ("A_DOUT", "B_DOUT")
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    """Cells as name -> (master, {pin: net}); buses of ports by bit."""
    cells = {}
    ports = set()
    with open(path) as file:
        lines = file.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", stripped)
        if match:
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            index += 1
            continue
        match = CELL.match(line)
        if match and not stripped.startswith(("module", "wire", "input", "output", "assign")):
            master, name = match.group(1), unescape(match.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin_match = PIN.match(lines[index])
                if not pin_match:
                    sys.exit(f"FAIL: unparsed pin line in {path}: {lines[index]!r}")
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if value.startswith("{"):
                    bits = [unescape(bit) for bit in value.strip("{} ").split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                else:
                    pins[pin] = unescape(value)
                index += 1
            cells[name] = (master, pins)
        elif stripped.startswith("assign") and "scan_out" not in stripped:
            sys.exit(f"FAIL: unexpected assignment in {path}: {stripped}")
        index += 1
    return cells, ports


def is_output(master, pin):
    return pin in OUTPUT_PINS or (is_macro(master) and pin.startswith(MACRO_OUTPUTS))


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def is_macro(master):
    return not master.startswith("sg13g2_")


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.keys = {}

    def net_key(self, net):
        """A name-free key of the function that drives the net."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current not in self.driver:
                self.keys[current] = ("port", current) if current in self.ports else ("open", current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            if is_flop(master) or is_macro(master) or master.startswith(("sg13g2_slgcp", "sg13g2_tie")):
                # Registers, macros and clock gates keep their names
                self.keys[current] = ("state", cell, pin) if not master.startswith("sg13g2_tie") else ("tie", master)
                stack.pop()
                continue
            inputs = sorted(p for p in pins if not is_output(master, p))
            missing = [pins[p] for p in inputs if pins[p] not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            self.keys[current] = ("gate", master, pin, tuple((p, self.keys[pins[p]]) for p in inputs))
            stack.pop()
        return self.keys[net]


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="the registers whose next state the patch changes or adds (* as wildcard)")
    args = parser.parse_args()

    old = Netlist(args.released)
    new = Netlist(args.patched)

    # Every net of the released netlist by the function that drives it
    old_by_key = {}
    for net in old.driver:
        old_by_key.setdefault(old.net_key(net), net)

    # The registers that the patch changes, by name, and those it adds
    def named(name):
        return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name)
                   for pattern in args.registers)

    changed_state = []
    new_state = []
    for pattern in args.registers:
        if not any(named(name) for name in new.cells if is_flop(new.cells[name][0])):
            sys.exit(f"FAIL: register pattern {pattern} matches no register of {args.patched}")
    for name, (master, pins) in sorted(new.cells.items()):
        if not is_flop(master) or not named(name):
            continue
        if name in old.cells:
            changed_state.append(name)
        else:
            new_state.append(name)
    removed_state = sorted(name for name, (master, _) in old.cells.items() if is_flop(master) and named(name)
                           and name not in new.cells)

    # Gates that the changed inputs need and the release lacks, from each
    # changed input back to nets that the release already drives
    new_gates = {}
    reused = {}
    pending = []
    for name in changed_state + new_state:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if not is_output(master, pin):
                pending.append(net)
    while pending:
        net = pending.pop()
        key = new.net_key(net)
        if key in old_by_key:
            reused[net] = old_by_key[key]
            continue
        if net not in new.driver:
            if net in new.ports:
                continue
            sys.exit(f"FAIL: net {net} has no driver and no released equal")
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_flop(master) or is_macro(master):
            continue
        if cell in new_gates:
            continue
        new_gates[cell] = (master, pins)
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                pending.append(input_net)

    # A net is given as the released net of the same function, a register
    # or port by name, or a net of the new gates
    def source(net):
        if net in new.driver:
            cell, pin = new.driver[net]
            master, _ = new.cells[cell]
            if is_flop(master) or is_macro(master):
                return ("register", cell, pin)
            return ("new", net)
        if net in new.ports:
            return ("port", net)
        sys.exit(f"FAIL: net {net} has no driver")

    def resolve(net):
        key = new.net_key(net)
        if net in new.driver and new.driver[net][0] in new_gates:
            return ("new", net)
        if key in old_by_key:
            cell, pin = old.driver[old_by_key[key]]
            return ("released", cell, pin)
        return source(net)

    with open(args.output, "w") as out:
        out.write("# Written by flow/eco_diff.py from\n")
        out.write(f"#   released {args.released}\n#   patched  {args.patched}\n")
        out.write(f"set eco_changed_registers {tcl_list(changed_state)}\n")
        out.write(f"set eco_new_registers {tcl_list(new_state)}\n")
        out.write(f"set eco_removed_registers {tcl_list(removed_state)}\n")
        out.write("set eco_gates {\n")
        for cell, (master, pins) in sorted(new_gates.items()):
            connections = []
            for pin, net in sorted(pins.items()):
                if is_output(master, pin):
                    connections.append(f"{{{pin} new {{{net}}}}}")
                else:
                    kind, *rest = resolve(net)
                    connections.append(f"{{{pin} {kind} {' '.join('{' + r + '}' for r in rest)}}}")
            out.write(f"  {{{{{cell}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in changed_state + new_state:
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if is_output(master, pin):
                    continue
                kind, *rest = resolve(net)
                connections.append(f"{{{pin} {kind} {' '.join('{' + r + '}' for r in rest)}}}")
            out.write(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")

    print(f"eco diff: {len(changed_state)} changed and {len(new_state)} new registers, "
          f"{len(removed_state)} removed, {len(new_gates)} new gates")
    for name in changed_state:
        print(f"changed register {name}")
    for name in new_state:
        print(f"new register {name}")


if __name__ == "__main__":
    main()
