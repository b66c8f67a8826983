#!/usr/bin/env python3
"""Hold buffers of a routed netlist by cause: scan shift or functional paths."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_netlist(path):
    """Master and pin-to-net connections of every instance, and the output ports."""
    with open(path) as handle:
        text = handle.read()
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]*);", text, re.M):
        outputs.update(name.strip().lstrip("\\") for name in declaration.split(","))
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            # A bus pin of a macro takes a concatenation, most significant bit first.
            bits = [bit.strip() for bit in net.strip().strip("{}").split(",")]
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name.lstrip("\\")] = (master, pins)
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    instances, outputs = read_netlist(args.netlist)
    sizes, _, _ = read_lef_sizes(args.lef)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    holds = {name for name in instances if re.match(rf"{args.prefix}\d+$", name)}
    if not holds:
        print(f"HOLD BUFFERS FAIL: no instance named {args.prefix}N in {args.netlist}")
        return 1

    # Each hold buffer is traced forward through buffers to the pins that
    # end its paths: scan inputs (SI) and scan outputs, or anything else.
    causes = {}
    for hold in holds:
        ends = set()
        stack = [hold]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = instances[name]
            for net in (pins.get("Y"),):
                port = re.sub(r"\[\d+\]$", "", net or "").lstrip("\\")
                if port in outputs:
                    ends.add("scan" if port.startswith("scan_") else "functional")
                for load, pin in loads.get(net, []):
                    load_master = instances[load][0]
                    if load.startswith(args.prefix) or re.match(r"(BUF|HB)", load_master):
                        stack.append(load)
                    else:
                        ends.add("scan" if pin == "SI" else "functional")
        causes[hold] = "both" if len(ends) > 1 else ends.pop() if ends else "unloaded"

    placed = [name for name, (master, _) in instances.items()
              if not re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master)]
    cell_area = sum(sizes[instances[name][0]][0] * sizes[instances[name][0]][1] for name in placed)
    print(f"{'Cause':<12} {'Buffers':>8} {'Area (um2)':>11} {'Of cells':>9} {'Of area':>8}")
    total_count = 0
    total_area = 0.0
    for cause in ("scan", "functional", "both", "unloaded"):
        members = [name for name, value in causes.items() if value == cause]
        area = sum(sizes[instances[name][0]][0] * sizes[instances[name][0]][1] for name in members)
        total_count += len(members)
        total_area += area
        print(f"{cause:<12} {len(members):>8} {area:>11.1f} {100 * len(members) / len(placed):>8.1f}% "
              f"{100 * area / cell_area:>7.1f}%")
    print(f"{'all':<12} {total_count:>8} {total_area:>11.1f} {100 * total_count / len(placed):>8.1f}% "
          f"{100 * total_area / cell_area:>7.1f}%")
    print(f"Placed cells {len(placed)} (taps, fill and macros left out), cell area {cell_area:.1f} um2")
    unloaded = sum(1 for value in causes.values() if value == "unloaded")
    if unloaded:
        print(f"HOLD BUFFERS FAIL: {unloaded} hold buffers drive no path end")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
