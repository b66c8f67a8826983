#!/usr/bin/env python3
"""Layers whose geometry an ECO changed: the wiring of each net in the ECO'd DEF against the start DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def wiring(path):
    """Each net's routing statements by layer (segments) and via name, from the NETS section."""
    nets = {}
    inside = False
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name, body = match.group(1), []
            body.append(line)
            if line.rstrip().endswith(";") and name:
                nets[name] = "".join(body)
                name = None
    return nets


def shapes(text):
    """Wire segments and vias of a net, as a counter of (layer or via, text)."""
    found = Counter()
    routed = text.split("+ ROUTED", 1)
    if len(routed) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routed[1]):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        tokens = statement.split()
        layer = tokens[0]
        found[(layer, " ".join(tokens[1:]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    args = parser.parse_args()
    before = wiring(args.start)
    after = wiring(args.eco)
    layers = Counter()
    vias = Counter()
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = shapes(before.get(name, ""))
        new = shapes(after.get(name, ""))
        if old == new:
            continue
        if name in before and name in after:
            rerouted.append(name)
        for (layer, rest), count in ((old - new) + (new - old)).items():
            layers[layer] += count
            for via in re.findall(r"\)\s+(\S+)", " " + rest):
                if not via.startswith("("):
                    vias[via] += count
    print(f"Nets added: {len(added)}; removed: {len(removed)}; released nets routed again: {len(rerouted)}")
    print("Routing statements changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("Vias and patches (RECT) changed by name: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
