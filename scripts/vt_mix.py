#!/usr/bin/env python3
"""Vt mix of the standard cells of a netlist or DEF, held to the specification's limits."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The specification's Vt mix, in percent of the standard cells
SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 35.0

CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells have no signal function: fill, decap and well taps.
# Tie cells drive a constant into the logic, so they count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MACROS = {"fakeram_256x64"}

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def def_cells(path):
    cells = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                cells.append(match.group(2))
    raise SystemExit(f"{path}: no COMPONENTS section")


def verilog_cells(path):
    return [cell for cell, _ in VERILOG_INSTANCE.findall(Path(path).read_text()) if cell not in VERILOG_KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    cells = def_cells(args.design) if args.design.endswith(".def") else verilog_cells(args.design)
    counts = Counter()
    physical = Counter()
    macros = Counter()
    for cell in cells:
        match = STANDARD_CELL.match(cell)
        if cell in MACROS:
            macros[cell] += 1
        elif not match:
            raise SystemExit(f"{args.design}: cell {cell} is neither a standard cell nor a known macro")
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical[match.group(1).rstrip("x0123456789p")] += 1
        else:
            counts[CLASSES[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"{args.design}: no standard cells found")

    print(f"Vt mix of {args.design}")
    print(f"{'class':<6} {'cells':>8} {'share':>8}")
    for name in CLASSES.values():
        print(f"{name:<6} {counts[name]:>8} {100 * counts[name] / total:>7.1f}%")
    print(f"{'total':<6} {total:>8}")
    left_out = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"Physical-only cells left out: {left_out}")
    print(f"Macros left out: {', '.join(f'{name} {count}' for name, count in macros.items()) or 'none'}")

    slvt = 100 * counts["SLVT"] / total
    rvt = 100 * counts["RVT"] / total
    failures = []
    if slvt > SLVT_MAX_PCT:
        failures.append(f"SLVT {slvt:.1f}% above {SLVT_MAX_PCT:.0f}%")
    if rvt < RVT_MIN_PCT:
        failures.append(f"RVT {rvt:.1f}% below {RVT_MIN_PCT:.0f}%")
    if failures:
        print(f"VT MIX FAIL: {'; '.join(failures)}")
        return 1
    print(f"VT MIX PASS: SLVT {slvt:.1f}% (at most {SLVT_MAX_PCT:.0f}%), RVT {rvt:.1f}% (at least {RVT_MIN_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
