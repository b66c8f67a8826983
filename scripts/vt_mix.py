#!/usr/bin/env python3
"""Vt mix of the standard cells of a netlist or DEF, held to the specification's limits."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import read_spare_table  # noqa: E402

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
    """(cell, instance) pairs of the DEF's components, names without escapes."""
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
                cells.append((match.group(2), match.group(1).replace("\\", "")))
    raise SystemExit(f"{path}: no COMPONENTS section")


def verilog_cells(path):
    """(cell, instance) pairs of a flat netlist, names without escapes."""
    return [(cell, name.lstrip("\\")) for cell, name in VERILOG_INSTANCE.findall(Path(path).read_text())
            if cell not in VERILOG_KEYWORDS]


def shares(counts):
    total = sum(counts.values())
    return 100 * counts["SLVT"] / total, 100 * counts["RVT"] / total


def limit_failures(slvt, rvt):
    failures = []
    if slvt > SLVT_MAX_PCT:
        failures.append(f"SLVT {slvt:.1f}% above {SLVT_MAX_PCT:.0f}%")
    if rvt < RVT_MIN_PCT:
        failures.append(f"RVT {rvt:.1f}% below {RVT_MIN_PCT:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--spares", help="spare-cell table, whose free cells are also shown apart")
    args = parser.parse_args()

    cells = def_cells(args.design) if args.design.endswith(".def") else verilog_cells(args.design)
    spares = {}
    used = {}
    if args.spares:
        try:
            spares, used = read_spare_table(args.spares)
        except (OSError, ValueError) as error:
            raise SystemExit(f"spare-cell table: {error}")
        absent = sorted((set(spares) | set(used)) - {name for _, name in cells})
        if absent:
            raise SystemExit(f"{len(absent)} spare cells of the table are not in {args.design}, first {absent[0]}")
    counts = Counter()
    spare_counts = Counter()
    physical = Counter()
    macros = Counter()
    for cell, name in cells:
        match = STANDARD_CELL.match(cell)
        if cell in MACROS:
            macros[cell] += 1
        elif not match:
            raise SystemExit(f"{args.design}: cell {cell} is neither a standard cell nor a known macro")
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical[match.group(1).rstrip("x0123456789p")] += 1
        else:
            counts[CLASSES[match.group(2)]] += 1
            if name in spares:
                spare_counts[CLASSES[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"{args.design}: no standard cells found")
    if args.spares:
        return spare_mix(args.design, counts, spare_counts, physical, macros, len(used))

    print(f"Vt mix of {args.design}")
    print(f"{'class':<6} {'cells':>8} {'share':>8}")
    for name in CLASSES.values():
        print(f"{name:<6} {counts[name]:>8} {100 * counts[name] / total:>7.1f}%")
    print(f"{'total':<6} {total:>8}")
    left_out = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"Physical-only cells left out: {left_out}")
    print(f"Macros left out: {', '.join(f'{name} {count}' for name, count in macros.items()) or 'none'}")

    slvt, rvt = shares(counts)
    failures = limit_failures(slvt, rvt)
    if failures:
        print(f"VT MIX FAIL: {'; '.join(failures)}")
        return 1
    print(f"VT MIX PASS: SLVT {slvt:.1f}% (at most {SLVT_MAX_PCT:.0f}%), RVT {rvt:.1f}% (at least {RVT_MIN_PCT:.0f}%)")
    return 0


def spare_mix(design, counts, spare_counts, physical, macros, used=0):
    """The mix of all cells and without the free spare cells, each held to the limits, and the spares' own line."""
    rest = counts - spare_counts
    if not rest:
        raise SystemExit(f"{design}: no standard cells besides the spare cells")
    print(f"Vt mix of {design}")
    print(f"{'class':<6} {'all cells':>10} {'share':>8} {'without spares':>15} {'share':>8}")
    for name in CLASSES.values():
        print(f"{name:<6} {counts[name]:>10} {100 * counts[name] / sum(counts.values()):>7.1f}% "
              f"{rest[name]:>15} {100 * rest[name] / sum(rest.values()):>7.1f}%")
    print(f"{'total':<6} {sum(counts.values()):>10} {'':>8} {sum(rest.values()):>15}")
    by_class = ", ".join(f"{name} {spare_counts[name]}" for name in CLASSES.values())
    print(f"Spare cells: {sum(spare_counts.values())} ({by_class}), in all cells and not in the second mix")
    if used:
        print(f"Used spare cells: {used}, in both mixes")
    left_out = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"Physical-only cells left out: {left_out}")
    print(f"Macros left out: {', '.join(f'{name} {count}' for name, count in macros.items()) or 'none'}")

    results = {"all cells": shares(counts), "without spares": shares(rest)}
    failures = [f"{group}: {'; '.join(limit_failures(*mix))}" for group, mix in results.items() if limit_failures(*mix)]
    if failures:
        print(f"VT MIX FAIL: {', '.join(failures)}")
        return 1
    mixes = ", ".join(f"{group} SLVT {slvt:.1f}% and RVT {rvt:.1f}%" for group, (slvt, rvt) in results.items())
    print(f"VT MIX PASS: {mixes} (SLVT at most {SLVT_MAX_PCT:.0f}%, RVT at least {RVT_MIN_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
