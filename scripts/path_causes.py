#!/usr/bin/env python3
# ============================================================================
# path_causes.py : setup endpoints classed by cause and register group
# ============================================================================

import argparse
import collections
import csv
import re
import statistics
import sys

WEAK_LOAD_FF = 50.0
SLOPE_LIMIT_NS = 1.0
LONG_HOP_UM = 100.0
LONG_NET_UM = 300.0
CLOCK_LIMIT_NS = 0.2
LIGHT_LOAD_FF = 20.0
# Median delay of the stages at up to 20 fF and 100 um in the 287 paths
# within 0.1 ns of failing at 6.666 ns (R14, slow corner). It is fixed so
# that runs at other periods are parted on the same scale.
REFERENCE_STAGE_NS = 0.16
CAUSE_FLOOR_NS = 0.1

CLASSES = {
    "placement": "(a) placement distance",
    "weak": "(b) weak driver on a long net",
    "depth": "(c) logic depth",
    "clock": "(d) clock arrival",
}

SLACK_BINS = [-1.0, -0.5, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.5, 1.0]


# ============================================================================
# Inputs
# ============================================================================

def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_places(path):
    places = {}
    for row in read_tsv(path):
        places[(row["kind"], row["name"].replace("\\", ""))] = (float(row["x_um"]), float(row["y_um"]))
    return places


def place_of(places, pin):
    if "/" not in pin:
        return places.get(("port", pin))
    instance = pin.rsplit("/", 1)[0]
    return places.get(("pin", pin)) or places.get(("cell", instance))


def weak_cell(cell):
    return cell.endswith("_1") or cell == "sg13g2_buf_2"


def register_group(name):
    name = name.rsplit("/", 1)[0] if "/" in name else name
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(\[\*\])+$", "", name)
    return re.sub(r"\.u_cell$", "", name)


# ============================================================================
# Paths of the report
# ============================================================================

def numbers(text):
    return [float(word) for word in text.split()]


def parse_paths(path):
    with open(path) as file:
        blocks = file.read().split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        path = {
            "start": lines[0].strip(),
            "launch_clock": (re.search(r"clocked by (\w+)", lines[1]) or [None, ""])[1],
            "points": [],
            "clock_latency": [],
        }
        section = "data"
        for line in lines[2:]:
            if line.startswith("Endpoint: "):
                path["end"] = line.split(None, 1)[1].strip()
            elif "clocked by" in line and "end" in path and "capture_clock" not in path:
                path["capture_clock"] = re.search(r"clocked by (\w+)", line)[1]
            elif line.startswith("Path Group: "):
                path["group"] = line.split(": ", 1)[1].strip()
            elif "clock network delay" in line:
                path["clock_latency"].append(numbers(line[:line.index("clock")])[0])
            elif "clock reconvergence pessimism" in line:
                path["crpr"] = numbers(line[:line.index("clock")])[0]
            elif "data arrival time" in line and section == "data":
                path["arrival"] = numbers(line[:line.index("data")])[0]
                section = "capture"
            elif "slack (" in line:
                path["slack"] = numbers(line[:line.index("slack")])[0]
            elif section == "data":
                match = re.match(r"^([\s\d.\-]+)\s([\^v])\s(\S+)\s\((\S+)\)", line)
                if not match:
                    continue
                values = numbers(match[1])
                point = {"pin": match[3], "cell": match[4], "delay": values[-2], "time": values[-1]}
                if len(values) == 5:
                    point.update(fanout=int(values[0]), cap=values[1], slew=values[2], driver=True)
                else:
                    point.update(slew=values[0] if len(values) == 3 else 0.0, driver=False)
                path["points"].append(point)
        paths.append(path)
    return paths


# ============================================================================
# Stages and causes
# ============================================================================

def stages_of(path, places):
    points = path["points"]
    stages = []
    for index, point in enumerate(points):
        if not point["driver"]:
            continue
        following = points[index + 1] if index + 1 < len(points) else None
        here = place_of(places, point["pin"])
        there = place_of(places, following["pin"]) if following else None
        hop = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else 0.0
        stages.append({
            "pin": point["pin"], "cell": point["cell"], "fanout": point["fanout"],
            "cap": point["cap"], "slew": point["slew"], "hop": hop,
            "delay": point["delay"] + (following["delay"] if following else 0.0),
        })
    return stages


def stage_kind(stage):
    if (weak_cell(stage["cell"]) and stage["cap"] > WEAK_LOAD_FF) or stage["slew"] > SLOPE_LIMIT_NS:
        return "weak"
    if stage["hop"] > LONG_HOP_UM:
        return "placement"
    return "depth"


def measure(path, places, arrivals, reference):
    stages = stages_of(path, places)
    points = path["points"]
    start_place = place_of(places, points[0]["pin"])
    end_place = place_of(places, points[-1]["pin"])
    excess = {"weak": 0.0, "placement": 0.0}
    weak_far = 0.0
    for stage in stages:
        stage["kind"] = stage_kind(stage)
        if stage["kind"] in excess:
            excess[stage["kind"]] += stage["delay"] - reference
        if stage["kind"] == "weak" and stage["hop"] > LONG_HOP_UM:
            weak_far += stage["delay"] - reference

    # Launch late and capture early against the mean register arrivals
    latency = path["clock_latency"]
    clock = 0.0
    launch = capture = None
    if len(latency) >= 1 and path["launch_clock"] in arrivals:
        launch = latency[0]
        clock += launch - arrivals[path["launch_clock"]][0]
    if len(latency) >= 2 and path.get("capture_clock") in arrivals:
        capture = latency[1]
        clock += arrivals[path["capture_clock"]][1] - capture
    excess["clock"] = clock

    # The slack splits exactly into the four parts, so logic depth takes
    # what the other three leave. It is below zero wherever the stages would
    # fit at the reference delay, so a path on which no other part reaches
    # the floor is put down to its stages.
    excess["depth"] = -path["slack"] - excess["weak"] - excess["placement"] - excess["clock"]
    cause = max(excess, key=excess.get)
    if max(excess["weak"], excess["placement"], excess["clock"]) < CAUSE_FLOOR_NS:
        cause = "depth"

    # The stage shown is the costliest one of the path's own cause
    worst = max(stages, key=lambda stage: (stage["kind"] == cause or cause in ("clock", "depth"),
                                           stage["kind"] != "depth", stage["delay"]))
    return {
        "slack": path["slack"], "start": path["start"], "end": path["end"],
        "start_group": register_group(path["start"]), "end_group": register_group(path["end"]),
        "cause": cause, "excess": excess, "stages": len(stages),
        "distance": sum(stage["hop"] for stage in stages),
        "direct": (abs(start_place[0] - end_place[0]) + abs(start_place[1] - end_place[1])
                   if start_place and end_place else 0.0),
        "longest_net": max(stage["hop"] for stage in stages),
        "weak_stages": sum(stage["kind"] == "weak" for stage in stages),
        "weak_far": weak_far,
        "worst_slew": max(stage["slew"] for stage in stages),
        "launch": launch, "capture": capture, "worst_stage": worst,
    }


# ============================================================================
# Tables
# ============================================================================

def histogram(endpoints):
    slacks = [float(row["slack_ns"]) for row in endpoints]
    edges = [-1e9] + SLACK_BINS + [1e9]
    rows = []
    for low, high in zip(edges, edges[1:]):
        count = sum(low <= slack < high for slack in slacks)
        label = (f"< {high:+.1f}" if low < -1e8 else f">= {low:+.1f}" if high > 1e8
                 else f"{low:+.1f} to {high:+.1f}")
        rows.append((label, count))
    return rows


def stage_text(stage):
    instance = stage["pin"].rsplit("/", 1)[0]
    return (f"{instance} ({stage['cell'].replace('sg13g2_', '')}) fanout {stage['fanout']}, "
            f"{stage['cap']:.0f} fF, slope {stage['slew']:.2f} ns, {stage['hop']:.0f} um, "
            f"{stage['delay']:.2f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of scripts/path_causes.tcl")
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--reference", type=float, default=REFERENCE_STAGE_NS)
    arguments = parser.parse_args()
    folder = arguments.folder

    endpoints = read_tsv(f"{folder}/endpoints.tsv")
    arrivals = {row["clock"]: (float(row["mean_late_ns"]), float(row["mean_early_ns"]))
                for row in read_tsv(f"{folder}/arrivals.tsv")}
    places = read_places(f"{folder}/places.tsv")
    paths = [path for path in parse_paths(f"{folder}/paths.rpt") if path["slack"] < arguments.margin]

    # ------------------------------------------------------------------
    # Endpoint summary
    # ------------------------------------------------------------------
    setup = [row for row in endpoints if row["check"] == "setup"]
    failing = [float(row["slack_ns"]) for row in endpoints if float(row["slack_ns"]) < 0.0]
    print(f"path ends {len(endpoints)}, setup checks {len(setup)}")
    print(f"worst slack {min(float(row['slack_ns']) for row in endpoints):+.3f} ns, "
          f"failing {len(failing)}, TNS {sum(failing):.3f} ns, "
          f"within {arguments.margin} ns {len(paths)}")
    for check, count in sorted(collections.Counter(row["check"] for row in endpoints if float(row["slack_ns"]) < 0).items()):
        print(f"  failing {check}: {count}")
    print("\nslack histogram (ns)")
    for label, count in histogram(endpoints):
        print(f"  {label:>14} {count:7d}")
    if not paths:
        return 0

    # ------------------------------------------------------------------
    # Causes
    # ------------------------------------------------------------------
    light = [stage["delay"] for path in paths for stage in stages_of(path, places)
             if stage["cap"] <= LIGHT_LOAD_FF and stage["hop"] <= LONG_HOP_UM]
    reference = arguments.reference
    print(f"\nreference stage delay {reference:.3f} ns; median of these paths' {len(light)} stages "
          f"at up to {LIGHT_LOAD_FF:.0f} fF and {LONG_HOP_UM:.0f} um: {statistics.median(light):.3f} ns")
    results = sorted((measure(path, places, arrivals, reference) for path in paths), key=lambda r: r["slack"])

    with open(f"{folder}/causes.tsv", "w") as file:
        file.write("slack_ns\tcause\tweak_ns\tplacement_ns\tclock_ns\tdepth_ns\tstages\tdistance_um\t"
                   "direct_um\tlongest_net_um\tweak_stages\tworst_slope_ns\tlaunch_ns\tcapture_ns\t"
                   "start_group\tend_group\tstart\tend\tworst_stage\n")
        for result in results:
            excess = result["excess"]
            file.write(
                f"{result['slack']:.4f}\t{result['cause']}\t{excess['weak']:.3f}\t{excess['placement']:.3f}\t"
                f"{excess['clock']:.3f}\t{excess['depth']:.3f}\t{result['stages']}\t{result['distance']:.0f}\t"
                f"{result['direct']:.0f}\t{result['longest_net']:.0f}\t{result['weak_stages']}\t"
                f"{result['worst_slew']:.3f}\t{result['launch'] or 0:.3f}\t{result['capture'] or 0:.3f}\t"
                f"{result['start_group']}\t{result['end_group']}\t{result['start']}\t{result['end']}\t"
                f"{stage_text(result['worst_stage'])}\n")

    print(f"\n{'class':32} {'failing':>7} {'near':>5} {'worst':>7} {'TNS':>8}  example (worst path)")
    for key, title in CLASSES.items():
        members = [result for result in results if result["cause"] == key]
        if not members:
            print(f"{title:32} {0:7d} {0:5d} {'-':>7} {0.0:8.3f}")
            continue
        worst = members[0]
        excess = worst["excess"]
        tns = sum(min(result["slack"], 0.0) for result in members)
        print(f"{title:32} {sum(r['slack'] < 0 for r in members):7d} {sum(r['slack'] >= 0 for r in members):5d} "
              f"{worst['slack']:+7.3f} {tns:8.3f}  {worst['start']} -> {worst['end']}")
        print(f"{'':55}{worst['stages']} stages, {worst['distance']:.0f} um along the path "
              f"({worst['direct']:.0f} um direct), longest net {worst['longest_net']:.0f} um, "
              f"slope up to {worst['worst_slew']:.2f} ns, launch {worst['launch'] or 0:.3f}, "
              f"capture {worst['capture'] or 0:.3f} ns")
        print(f"{'':55}parts: weak {excess['weak']:+.2f}, placement {excess['placement']:+.2f}, "
              f"clock {excess['clock']:+.2f}, depth {excess['depth']:+.2f} ns")
        print(f"{'':55}{stage_text(worst['worst_stage'])}")

    weak = [result for result in results if result["cause"] == "weak"]
    if weak:
        far = sum(result["weak_far"] for result in weak)
        total = sum(result["excess"]["weak"] for result in weak)
        print(f"\nweak-driver class: {far / total:.0%} of its weak-stage excess lies on nets over "
              f"{LONG_HOP_UM:.0f} um")

    # Each path counts once under every threshold it crosses
    flags = {
        f"net over {LONG_NET_UM:.0f} um": lambda r: r["longest_net"] > LONG_NET_UM,
        f"weak cell over {WEAK_LOAD_FF:.0f} fF or slope over {SLOPE_LIMIT_NS:.0f} ns": lambda r: r["weak_stages"] > 0,
        f"clock over {CLOCK_LIMIT_NS:.1f} ns": lambda r: r["excess"]["clock"] > CLOCK_LIMIT_NS,
        "missing at the reference stage delay": lambda r: r["excess"]["depth"] > 0,
    }
    print(f"\n{'threshold crossed':48} {'failing':>7} {'near':>5}")
    for label, test in flags.items():
        print(f"{label:48} {sum(test(r) and r['slack'] < 0 for r in results):7d} "
              f"{sum(test(r) and r['slack'] >= 0 for r in results):5d}")
    depths = sorted(result["stages"] for result in results)
    print(f"stages per path: {depths[0]} to {depths[-1]}, median {statistics.median(depths):.0f}; "
          f"path length {statistics.median(r['distance'] for r in results):.0f} um median "
          f"({statistics.median(r['direct'] for r in results):.0f} um direct)")

    # ------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------
    groups = collections.defaultdict(list)
    for result in results:
        groups[(result["start_group"], result["end_group"])].append(result)
    print(f"\n{'start group -> end group':78} {'fail':>4} {'near':>4} {'worst':>7} {'TNS':>8}  causes")
    for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
        causes = collections.Counter(result["cause"] for result in members)
        tns = sum(min(result["slack"], 0.0) for result in members)
        print(f"{start + ' -> ' + end:78} {sum(r['slack'] < 0 for r in members):4d} "
              f"{sum(r['slack'] >= 0 for r in members):4d} {members[0]['slack']:+7.3f} {tns:8.3f}  "
              + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))
        worst = members[0]
        print(f"    {worst['stages']} stages, {worst['distance']:.0f} um, {worst['weak_stages']} weak, "
              f"clock {worst['excess']['clock']:+.2f} ns: {stage_text(worst['worst_stage'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
