#!/usr/bin/env python3
"""Power of a sign-off power run by group, by unit and by macro, with each macro's clock duty."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

MACRO_CELL = "fakeram_256x64"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# The activity lines come first, then the loop that applies them.
def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path} line {number} is not an activity line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


# Loads of every net of a flat netlist, and the nets each instance drives
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    loads = defaultdict(list)
    drives = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.replace("\\", "").strip()
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not drives:
        fail(f"{path} holds no instance")
    return loads, drives


# Logic that synthesis flattened takes the unit of the registers it feeds
def trace_unit(name, loads, drives, cache):
    if name in cache:
        return cache[name]
    seen = {name}
    frontier = [name]
    for _ in range(40):
        reached = defaultdict(int)
        following = []
        for inst in frontier:
            for net in drives.get(inst, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if "." in load:
                        reached[unit_of(load, "")] += 1
                    else:
                        following.append(load)
        if reached:
            unit = max(sorted(reached), key=lambda key: reached[key])
            cache[name] = unit
            return unit
        if not following:
            break
        frontier = following
    cache[name] = "ports"
    return "ports"


# Unit of an instance, from its hierarchical name or its kind
def unit_of(name, cell):
    lane = re.match(r"g_lane\[(\d)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    if "." in name:
        return name.split(".")[0]
    if name.startswith(("clkbuf", "clkload", "clknet", "clone", "cts")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("FILLER", "TAP", "PHY", "WELLTAP")):
        return "fill and taps"
    return "top-level buffers and ties"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run that included power")
    parser.add_argument("--netlist", help="the final netlist, to give flattened logic its unit")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", help="file for the report, besides standard output")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    instances_path = os.path.join(args.signoff, "power", "instances.tsv")
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
    for path in (report_path, instances_path, activity_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_path} lacks the figures {', '.join(missing)}")
    instances = read_instances(instances_path)
    activity = read_activity(activity_path)
    if "clk" not in activity:
        fail(f"{activity_path} has no activity on clk")
    clock_toggles = activity["clk"][0]

    model_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    lines = []
    if args.title:
        lines.append(f"# {args.title}")
    lines.append(f"Workload window {figures['workload_ns']:.0f} ns")
    lines.append("")
    lines.append("Group                         mW")
    lines.append(f"Charged in all            {figures['power_mw']:8.2f}")
    lines.append(f"From the models           {model_mw:8.2f}")
    lines.append(f"  internal                {figures['internal_power_mw']:8.2f}")
    lines.append(f"  switching               {figures['switching_power_mw']:8.2f}")
    lines.append(f"  leakage                 {figures['leakage_power_mw']:8.3f}")
    lines.append(f"Macros, charged           {figures['macro_power_mw']:8.2f}")
    lines.append(f"Sequential cells          {figures['sequential_power_mw']:8.2f}")
    lines.append(f"Combinational cells       {figures['combinational_power_mw']:8.2f}")
    lines.append(f"Clock tree                {figures['clock_power_mw']:8.2f}")

    # Units, with their macros apart
    units = defaultdict(lambda: [0.0, 0.0, 0])
    macros = []
    if args.netlist:
        loads, drives = read_netlist(args.netlist)
    cache = {}
    for name, cell, internal, switching, leakage, total in instances:
        if cell == MACRO_CELL:
            macros.append((name, internal, switching, leakage, total))
            continue
        unit_name = unit_of(name, cell)
        if args.netlist and unit_name == "top-level buffers and ties" and not name.startswith(("input", "output")):
            unit_name = trace_unit(name, loads, drives, cache)
        elif name.startswith(("input", "output")):
            unit_name = "port buffers"
        unit = units[unit_name]
        unit[0] += total
        unit[2] += 1
    lines.append("")
    lines.append("Unit (standard cells)        cells        mW")
    for unit, (total, _, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        lines.append(f"{unit:<26} {count:7d}  {1e3 * total:8.3f}")
    lines.append(f"{'all':<26} {sum(value[2] for value in units.values()):7d}  "
                 f"{1e3 * sum(value[0] for value in units.values()):8.3f}")

    if not macros:
        fail(f"{instances_path} lists no {MACRO_CELL}")
    lines.append("")
    lines.append("Macro                                   model mW  clock duty")
    macro_total = 0.0
    for name, internal, switching, leakage, total in sorted(macros):
        pin = f"{name}.clk"
        if pin not in activity:
            fail(f"{activity_path} has no activity on {pin}")
        duty = activity[pin][0] / clock_toggles
        macro_total += total
        lines.append(f"{name:<40} {1e3 * total:8.3f}  {100.0 * duty:9.1f}%")
    lines.append(f"{'all ' + str(len(macros)) + ' macros':<40} {1e3 * macro_total:8.3f}")

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as output:
            output.write(text + "\n")


if __name__ == "__main__":
    main()
