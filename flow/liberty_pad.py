#!/usr/bin/env python3
# ============================================================================
# liberty_pad.py : port arcs of the timing model padded to flat timing
# ============================================================================

import argparse
import re
import sys

# The functional constraints derate delays by these factors, and a chip
# applies them to the model's delay arcs only.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# Each port arc lands this far below the flat slack, so that rounding of
# the written values never leaves it above.
MARGIN_NS = 0.002

# Both clock-to-output arcs of an output carry a condition that always holds.
# OpenSTA keeps one of two arcs that share pins, type and condition, and
# drops an unconditional arc where a conditional one is true.
LATE_WHEN = "scan_mode | !scan_mode"
EARLY_WHEN = "scan_en | !scan_en"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"{path}: unparsed line '{line.strip()}'")
            port, check, transition, slack = fields
            table[(port, check, transition)] = None if slack == "none" else float(slack)
    if not table:
        fail(f"{path} is empty")
    return table


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the model")


def shift_table(group, table_name, offset):
    pattern = re.compile(r"(\b%s\(\w+\)\s*\{.*?values\()(.*?)(\);)" % table_name, re.S)
    match = pattern.search(group)
    if not match:
        fail(f"no {table_name} table in a group that needs one")

    def shifted(values):
        return re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                      lambda number: "%.5f" % (float(number.group(0)) + offset),
                      values.group(0))

    body = re.sub(r'"[^"]*"', shifted, match.group(2))
    return group[:match.start(2)] + body + group[match.end(2):]


def slack_gap(flat, model, port, check, transition):
    key = (port, check, transition)
    if key not in flat or key not in model:
        fail(f"{port} {check} {transition} is missing from a slack table")
    if flat[key] is None or model[key] is None:
        fail(f"{port} {check} {transition}: flat {flat[key]}, model {model[key]}")
    return model[key] - flat[key] + MARGIN_NS


def pad_pin(name, body, flat, model):
    groups = []
    position = 0
    while True:
        start = body.find("timing()", position)
        if start < 0:
            break
        end = group_end(body, start)
        groups.append((start, end))
        position = end

    types = [re.search(r"timing_type : (\w+);", body[start:end]).group(1) for start, end in groups]
    for timing_type in set(types):
        if types.count(timing_type) > 1:
            fail(f"{name} has {types.count(timing_type)} {timing_type} arcs, one clock is expected")
    padded = 0

    for start, end in reversed(groups):
        group = body[start:end]
        timing_type = re.search(r"timing_type : (\w+);", group).group(1)
        if timing_type in ("setup_rising", "hold_rising"):
            check = "setup" if timing_type == "setup_rising" else "hold"
            for transition in ("rise", "fall"):
                group = shift_table(group, f"{transition}_constraint",
                                    slack_gap(flat, model, name, check, transition))
            body = body[:start] + group + body[end:]
            padded += 1
        elif timing_type == "rising_edge":
            late = group.replace("timing_type : rising_edge;",
                                 f'timing_type : rising_edge;\n        when : "{LATE_WHEN}";')
            early = group.replace("timing_type : rising_edge;",
                                  f'timing_type : rising_edge;\n        when : "{EARLY_WHEN}";')
            for transition in ("rise", "fall"):
                late = shift_table(late, f"cell_{transition}",
                                   slack_gap(flat, model, name, "late", transition) / LATE_DERATE)
                early = shift_table(early, f"cell_{transition}",
                                    -slack_gap(flat, model, name, "early", transition) / EARLY_DERATE)
            body = body[:start] + late + "\n      " + early + body[end:]
            padded += 2
        else:
            fail(f"{name} has an arc of type {timing_type}")
    return body, padded


def sort_arcs(text):
    output = []
    position = 0
    for pin in re.finditer(r'\n    pin\("[^"]+"\) \{', text):
        if pin.start() < position:
            continue
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        first = body.find("timing()")
        if first >= 0:
            groups = []
            cursor = first
            while True:
                start = body.find("timing()", cursor)
                if start < 0:
                    break
                if body[cursor:start].strip():
                    fail("a pin holds other groups between its timing groups")
                stop = group_end(body, start)
                groups.append(body[start:stop])
                cursor = stop

            def key(group):
                fields = [re.search(r'%s : "?([^";]*)"?;' % name, group) for name in
                          ("related_pin", "timing_type", "when")]
                return tuple(field.group(1) if field else "" for field in fields)

            ordered = sorted(groups, key=key)
            if len({key(group) for group in groups}) != len(groups):
                fail("two timing groups of a pin share pin, type and condition")
            body = body[:first] + "\n      ".join(ordered) + body[cursor:]
        output.append(text[position:pin.start()])
        output.append(body)
        position = end
    output.append(text[position:])
    return "".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_model")
    parser.add_argument("flat_table")
    parser.add_argument("model_table")
    parser.add_argument("output")
    arguments = parser.parse_args()

    flat = read_table(arguments.flat_table)
    model = read_table(arguments.model_table)
    ports = sorted({port for port, _, _ in flat})
    if ports != sorted({port for port, _, _ in model}):
        fail("the flat and model tables hold different ports")

    with open(arguments.raw_model) as handle:
        text = handle.read()

    # Pins
    arcs = 0
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            fail(f"the model has no pin {port}")
        end = group_end(text, start)
        body, padded = pad_pin(port, text[start:end], flat, model)
        if not padded:
            fail(f"the model has no arc at {port}")
        text = text[:start] + body + text[end:]
        arcs += padded

    # write_timing_model orders the arcs of a pin differently from run to
    # run, so they are sorted to keep the rebuilt model equal to the released one
    text = sort_arcs(text)

    # Banner
    library = re.search(r"library \((\w+)\)", text).group(1)
    rule = "=" * 76
    banner = (f"/* {rule}\n"
              f" * {library}.lib : sqm timing model, written by flow/views.tcl\n"
              f" * {rule} */\n\n"
              f"/* Port arcs padded by flow/liberty_pad.py to the flat timing with the\n"
              f" * 0.95 / 1.05 derates. Each output has a late and an early clock-to-output\n"
              f" * arc, each under a condition that always holds. */\n\n")
    with open(arguments.output, "w") as handle:
        handle.write(banner + text)
    print(f"liberty: {arguments.output}, {len(ports)} ports, {arcs} arcs padded")


if __name__ == "__main__":
    main()
