#!/usr/bin/env python3
"""Endpoints of a start layout whose setup slack fell by more than a bound in a changed layout."""

import argparse
import sys
from pathlib import Path


def read(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            name, value = line.split("\t")
            slacks[name] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--bound", type=float, default=2.0, help="ps")
    args = parser.parse_args()
    before = read(args.start)
    after = read(args.changed)
    fallen = sorted(((after[name] - before[name], name) for name in before if name in after
                     and after[name] - before[name] < -args.bound))
    print(f"Endpoints of the start: {len(before)}; in both: {sum(1 for name in before if name in after)}; "
          f"new: {sum(1 for name in after if name not in before)}")
    print(f"Released endpoints whose setup slack fell by more than {args.bound} ps: {len(fallen)}")
    for change, name in fallen:
        print(f"{name}\t{before[name]:.1f}\t{after[name]:.1f}\t{change:+.1f}")
    worst_new = sorted((after[name], name) for name in after if name not in before)[:5]
    for slack, name in worst_new:
        print(f"new endpoint {name}\t{slack:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
