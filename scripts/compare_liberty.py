#!/usr/bin/env python3
"""Differences between two timing models of the block, by port group and arc kind."""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\b')
VALUES = re.compile(r'values\((.*?)\);', re.S)
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE]+)')


def fail(message):
    print(f"LIBERTY COMPARE FAIL: {message}")
    sys.exit(1)


# Arcs of each pin: (pin, related pin, kind, table) -> the table's first value,
# at the smallest transition and load
def read_arcs(path):
    arcs = {}
    capacitances = {}
    with open(path) as library:
        text = library.read()
    lines = text.splitlines()
    pin = related = kind = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        if pin is None:
            continue
        match = CAPACITANCE.match(line)
        if match and related is None:
            capacitances[pin] = float(match.group(1))
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = KIND.match(line)
        if match:
            kind = match.group(1)
            continue
        match = TABLE.match(line)
        if match and related and kind:
            rest = "\n".join(lines[number:number + 12])
            values = VALUES.search(rest)
            if not values:
                fail(f"{path} line {number + 1}: a table without values")
            first = values.group(1).replace('"', "").replace("\\", "").split(",")[0]
            arcs[(pin, related, kind, match.group(1))] = float(first)
    if not arcs:
        fail(f"{path} holds no timing arc")
    return arcs, capacitances


def group_of(pin):
    for prefix in ("edge_", "pix_", "apb_", "scan_"):
        if pin.startswith(prefix):
            return prefix + "*"
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("new")
    args = parser.parse_args()

    released, released_caps = read_arcs(args.released)
    new, new_caps = read_arcs(args.new)
    only_released = sorted(set(released) - set(new))
    only_new = sorted(set(new) - set(released))
    for arc in only_released:
        print(f"only in {args.released}: {' '.join(arc)}")
    for arc in only_new:
        print(f"only in {args.new}: {' '.join(arc)}")

    # Arcs by port group and kind: the range of each model and the largest change
    groups = defaultdict(list)
    for arc in sorted(set(released) & set(new)):
        pin, related, kind, table = arc
        groups[(group_of(pin), related, kind)].append((released[arc], new[arc], pin, table))
    print(f"{'ports':<10} {'clock':<6} {'arc':<16} {'arcs':>5} {'released (ps)':>17} {'new (ps)':>17} "
          f"{'largest change':>15}")
    for (group, related, kind), rows in sorted(groups.items()):
        old_values = [row[0] for row in rows]
        new_values = [row[1] for row in rows]
        change = max(rows, key=lambda row: abs(row[1] - row[0]))
        print(f"{group:<10} {related:<6} {kind:<16} {len(rows):5d} "
              f"{min(old_values):7.1f} to {max(old_values):6.1f} {min(new_values):7.1f} to {max(new_values):6.1f} "
              f"{change[1] - change[0]:+8.1f} ({change[2]})")
    changed = [pin for pin in released_caps if pin in new_caps and abs(released_caps[pin] - new_caps[pin]) > 0.05]
    print(f"input capacitance changed by more than 0.05 fF on {len(changed)} of {len(released_caps)} pins")
    if only_released or only_new:
        print(f"LIBERTY COMPARE: {len(only_released) + len(only_new)} arcs in one model only")


if __name__ == "__main__":
    main()
