#!/usr/bin/env python3
"""Takes the wiring of some nets from one DEF into another that holds the same nets unrouted."""

import argparse
import re
import sys
from pathlib import Path


def net_entries(lines):
    """Start and end line of each net in the NETS section, by name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF whose nets take the wiring")
    parser.add_argument("--from", dest="source", required=True, help="DEF that holds the wiring")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [name for name in Path(args.nets).read_text().split() if name]
    target = Path(args.into).read_text().splitlines(keepends=True)
    source = Path(args.source).read_text().splitlines(keepends=True)
    target_entries = net_entries(target)
    source_entries = net_entries(source)
    replacements = {}
    for name in names:
        if name not in target_entries or name not in source_entries:
            raise SystemExit(f"net {name} is not in both DEFs")
        start, end = target_entries[name]
        if any("+ ROUTED" in line or "NEW " in line for line in target[start:end + 1]):
            raise SystemExit(f"net {name} is already routed in {args.into}")
        routed = source[source_entries[name][0]:source_entries[name][1] + 1]
        pins = lambda lines: sorted(re.findall(r"\( (\S+) (\S+) \)", "".join(lines).split("+")[0]))
        if pins(routed) != pins(target[start:end + 1]):
            raise SystemExit(f"net {name} joins other pins in {args.source}")
        replacements[start] = (end, routed)
    out = []
    number = 0
    while number < len(target):
        if number in replacements:
            end, routed = replacements[number]
            out.extend(routed)
            number = end + 1
            continue
        out.append(target[number])
        number += 1
    Path(args.out).write_text("".join(out))
    print(f"Nets whose wiring was taken: {len(replacements)}")


if __name__ == "__main__":
    sys.exit(main())
