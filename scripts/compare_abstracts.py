#!/usr/bin/env python3
"""Outline and pins of an abstract against the released one."""

import sys


def read_abstract(path):
    """Macro name, outline lines and each pin's lines of a LEF abstract."""
    outline = []
    pins = {}
    pin = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "MACRO":
                in_macro = True
                outline.append(" ".join(fields))
            elif not in_macro:
                continue
            elif fields[0] == "PIN" and pin is None:
                pin = fields[1]
                pins[pin] = []
            elif pin is not None:
                if fields == ["END", pin]:
                    pin = None
                else:
                    pins[pin].append(" ".join(fields))
            elif fields[0] in ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                outline.append(" ".join(fields))
            elif fields[0] == "OBS":
                break
    return outline, pins


def main():
    released_path, abstract_path = sys.argv[1:3]
    released_outline, released_pins = read_abstract(released_path)
    outline, pins = read_abstract(abstract_path)
    failed = 0

    def expect(condition, label, detail):
        nonlocal failed
        if condition:
            print(f"PASS {label}")
        else:
            failed += 1
            print(f"FAIL {label}: {detail}")

    expect(released_outline and outline == released_outline, "outline", f"{outline} against {released_outline}")
    for name, lines in sorted(released_pins.items()):
        expect(pins.get(name) == lines, f"pin {name}", "missing" if name not in pins else "shape or use differs")
    extra = sorted(set(pins) - set(released_pins))
    expect(not extra, "no pin beyond the released ones", ", ".join(extra))
    print(f"{len(released_pins) + 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
