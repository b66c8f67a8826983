#!/usr/bin/env python3
"""Floorplan and scan targets, held to the placed DEF and the flow's settings."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
WIDTH_PER_HEIGHT = 1.4
KEEPOUT_WIDTH = 0.20
KEEPOUT_HEIGHT = 0.25
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 500
CHANNEL_UM = 10.0
FLUSH_UM = 2.16
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SPARE_HEADER = "name\tmaster\tisland\tx_um\ty_um\ttie_net"
SPARE_REASON = "spare cell: off the clock tree and outside the scan chains"

# Cells that placement adds: port buffers and repair buffers
ADDED_BY_PLACEMENT = re.compile(r"^(input|output|rebuffer)\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Interfaces and their sides
PIN_SIDES = [
    (re.compile(r"^edge_"), "west"),
    (re.compile(r"^pix_"), "east"),
    (re.compile(r"^(apb_|pclk$|presetn$)"), "south"),
    (re.compile(r"^scan_"), "south"),
    (re.compile(r"^(clk|rst_n)$"), "south"),
]


def statements(lines):
    """DEF statements, one string each, from the lines of a section."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "pin_text": {}, "blockages": [], "special": [], "nets": {}}
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    body = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section is None:
            if word == "UNITS":
                design["dbu"] = int(line.split()[3])
            elif word == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif word == "ROW":
                fields = line.split()
                design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = word
                body = []
        elif word == "END" and line.split()[1:2] == [section]:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"no {key} in {path}")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][name] = (layer.group(1) if layer else None,
                                    (int(place.group(1)), int(place.group(2))) if place else None)
            design["pin_text"][name] = statement
        elif section == "BLOCKAGES":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", statement)
            design["blockages"].append((kind.group(2) or "PLACEMENT", tuple(numbers[-4:])))
        elif section == "SPECIALNETS":
            for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                layer = segment.split()[0]
                width = int(segment.split()[1])
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", segment)]
                design["special"].append((layer, width, points))
        elif section == "NETS":
            name = statement.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                design["nets"][(unescape(instance), pin)] = name


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(folder):
    """Sizes and pin boxes of every cell in the LEF files of the folder, and which are blocks."""
    sizes = {}
    pins = {}
    blocks = set()
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "CLASS" and macro and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif fields[0] == "SIZE" and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "RECT" and macro and pin:
                    pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(v) for v in fields[1:5]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return sizes, pins, blocks


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            chain, domain, scan_in, scan_out, position, flop = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), domain, flop))
    return {chain: sorted(flops) for chain, flops in chains.items()}


def read_spares(path):
    """Spare cells of the floorplan's table by instance name: master, island, x and y (um), tie net."""
    spares = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            if not header:
                if line != SPARE_HEADER:
                    raise ValueError(f"{path}:{number}: expected the header {SPARE_HEADER!r}")
                header = True
                continue
            fields = line.split("\t")
            if (len(fields) != 6 or not all(fields) or fields[0] in spares
                    or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in fields[3:5])):
                raise ValueError(f"{path}:{number}: expected a new instance name, master, island, "
                                 f"x and y in um, and tie net: {line!r}")
            name, master, island, x, y, tie_net = fields
            spares[name] = (master, island, float(x), float(y), tie_net)
    if not spares:
        raise ValueError(f"{path}: no spare cells listed")
    return spares


def fixed_outline(settings):
    """DIE_AREA and CORE_AREA of the settings in um, or None where the flow sizes the outline itself."""
    die, core = settings.get("DIE_AREA", ""), settings.get("CORE_AREA", "")
    if not die and not core:
        return None
    boxes = [tuple(float(value) for value in text.split()) for text in (die, core)]
    if any(len(box) != 4 for box in boxes):
        raise ValueError(f"DIE_AREA = {die!r} and CORE_AREA = {core!r} must both hold four numbers")
    if "FLOORPLAN_UTILIZATION" not in settings:
        raise ValueError("a fixed outline needs FLOORPLAN_UTILIZATION, the utilization target")
    return boxes[0], boxes[1], float(settings["FLOORPLAN_UTILIZATION"]) / 100


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {label}")
        else:
            self.failed += 1
            print(f"FAIL {label}{': ' + detail if detail else ''}")


def box_of(component, sizes, dbu):
    master, status, x, y, orient = component
    width, height = sizes[master]
    width, height = round(width * dbu), round(height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def macro_pin_side(master, pins, sizes, orient, names):
    """Side of the macro (west, east, south, north) on which the named pins lie."""
    width, height = sizes[master]
    boxes = [box for pin, shapes in pins[master].items() if names.match(pin) for box in shapes]
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return ("west" if x < width / 2 else "east"), ("south" if y < height / 2 else "north")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings files, a later one overriding an earlier")
    parser.add_argument("--reference", help="released layout that a speed grade must match as a drop-in")
    parser.add_argument("--spares", help="spare-cell table of the floorplan, whose flops stay off the chains")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes, lef_pins, blocks = read_lef_sizes(args.lef)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    chains = read_chains(args.chains)
    dbu = design["dbu"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    spares = read_spares(args.spares) if args.spares else {}
    absent = [name for name in spares if name not in components]
    if absent:
        raise ValueError(f"{len(absent)} spare cells of {args.spares} are not in the DEF: {', '.join(absent[:5])}")
    outline = fixed_outline(settings)
    checks = Checks()

    # Outline and utilization
    row_ys = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    core = (min(row[0] for row in design["rows"]), row_ys[0],
            max(row[0] + row[2] * row[3] for row in design["rows"]), row_ys[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0
    for name, component in components.items():
        master = component[0]
        if PHYSICAL_ONLY.match(master) or ADDED_BY_PLACEMENT.match(name):
            continue
        box = box_of(component, sizes, dbu)
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = cell_area / core_area
    if args.reference:
        # A drop-in takes the released outline, so its utilization is a figure.
        print(f"FIGURE utilization_pct {100 * utilization:.1f}")
        check_dropin(checks, design, read_def(args.reference))
    elif outline:
        check_outline(checks, design, core, row_height, outline)
        checks.expect(not settings.get("CORE_UTILIZATION"), "CORE_UTILIZATION is empty, so the flow keeps the outline",
                      f"CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')}")
        target = outline[2]
        checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"utilization {100 * utilization:.1f}% of the core",
                      f"target {100 * target:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"utilization {100 * utilization:.1f}% of the core",
                      f"target {100 * UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f}")
    ratio = die_width / die_height
    checks.expect(abs(ratio - WIDTH_PER_HEIGHT) <= 0.005 * WIDTH_PER_HEIGHT,
                  f"die {die_width / dbu:.3f} x {die_height / dbu:.3f} um, width {ratio:.4f} x height")

    # Keep-out
    # The blockage may sit up to a site or a row off the exact shares, as it
    # is snapped to the grid; cells and shapes are then held to the blockage.
    site = design["rows"][0][3]
    target = (die[2] - round(KEEPOUT_WIDTH * die_width), die[3] - round(KEEPOUT_HEIGHT * die_height), die[2], die[3])
    placement = [box for layer, box in design["blockages"] if layer == "PLACEMENT"
                 and abs(box[0] - target[0]) <= site and abs(box[1] - target[1]) <= row_height
                 and box[2] >= die[2] and box[3] >= die[3]]
    checks.expect(len(placement) == 1, "keep-out has a placement blockage of 20% x 25% at the northeast corner",
                  f"none matches {target}")
    keepout = placement[0] if placement else target
    for layer in KEEPOUT_LAYERS:
        routing = [box for kind, box in design["blockages"] if kind == layer]
        checks.expect(any(contains(box, keepout) for box in routing),
                      f"keep-out blocks {layer}", f"no {layer} blockage covers {keepout}")
    inside = [name for name, component in components.items()
              if overlaps(box_of(component, sizes, dbu), keepout)]
    checks.expect(not inside, "no cell in the keep-out", ", ".join(inside[:5]))
    low_shapes = 0
    for layer, width, points in design["special"]:
        if layer not in KEEPOUT_LAYERS:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        shape = (min(xs) - width // 2, min(ys) - width // 2, max(xs) + width // 2, max(ys) + width // 2)
        if overlaps(shape, keepout):
            low_shapes += 1
    checks.expect(low_shapes == 0, "no supply shape below M6 in the keep-out", f"{low_shapes} shapes")

    # Routing layers
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(variable)
        checks.expect(value in SIGNAL_LAYERS, f"{variable} = {value} lies within M1 to M7")

    # Pins
    side_of = {}
    for name, (layer, place) in design["pins"].items():
        if place is None:
            side_of[name] = "unplaced"
            continue
        x, y = place
        tolerance = dbu
        side_of[name] = ("west" if x <= die[0] + tolerance else "east" if x >= die[2] - tolerance
                         else "south" if y <= die[1] + tolerance else "north" if y >= die[3] - tolerance
                         else "inside")
    buffers = sorted((component[3], name) for name, component in components.items()
                     if re.search(r"edge_buf", name) and component[0] in blocks)
    buffer_boxes = [box_of(components[name], sizes, dbu) for _, name in buffers]
    checks.expect(len(buffers) == 2, f"{len(buffers)} edge buffers")
    for name, (layer, place) in sorted(design["pins"].items()):
        if layer is None or name in ("VDD", "VSS"):
            continue
        wanted = [side for pattern, side in PIN_SIDES if pattern.match(name)]
        if not wanted:
            checks.expect(False, f"pin {name} belongs to an interface")
            continue
        good = side_of[name] == wanted[0] and layer in SIGNAL_LAYERS
        x, y = place
        if name.startswith("edge_") and len(buffer_boxes) == 2:
            good = good and buffer_boxes[0][3] <= y <= buffer_boxes[1][1]
        if name.startswith("pix_"):
            good = good and y <= keepout[1]
        if name in ("clk", "rst_n"):
            good = good and abs(x - (die[0] + die[2]) / 2) <= 0.05 * die_width
        checks.expect(good, f"pin {name} on the {wanted[0]} edge",
                      f"on {side_of[name]} at ({x / dbu:.3f}, {y / dbu:.3f}) on {layer}")

    # Macros
    macros = {name: component for name, component in components.items() if component[0] in blocks}
    data_pins = re.compile(r"^rd_out")
    signal_pins = re.compile(r"^(?!VDD|VSS)")
    for name, component in sorted(macros.items()):
        master, status, x, y, orient = component
        checks.expect(orient in ORIENTATIONS, f"macro {name} orientation {ORIENTATIONS.get(orient, orient)}")
        checks.expect(status == "FIXED", f"macro {name} is fixed", status)
    for index, name in enumerate(name for _, name in buffers):
        master, status, x, y, orient = components[name]
        pin_side, _ = macro_pin_side(master, lef_pins, sizes, orient, signal_pins)
        _, data_side = macro_pin_side(master, lef_pins, sizes, orient, data_pins)
        middle = "north" if index == 0 else "south"
        box = buffer_boxes[index]
        flush = (box[0] - core[0] <= FLUSH_UM * dbu
                 and (box[1] - core[1] if index == 0 else core[3] - box[3]) <= FLUSH_UM * dbu)
        checks.expect(pin_side == "east" and data_side == middle and flush,
                      f"edge buffer {name} flush at the {'south' if index == 0 else 'north'}west corner, "
                      f"pins east, read data to the middle",
                      f"pins {pin_side}, read data {data_side}")
    lanes = {}
    for name, component in macros.items():
        match = re.search(r"g_lane\[(\d+)\].*u_table_(even|odd)", name)
        if match:
            lanes.setdefault(int(match.group(1)), {})[match.group(2)] = name
    for lane, pair in sorted(lanes.items()):
        if set(pair) != {"even", "odd"}:
            checks.expect(False, f"lane {lane} has both table macros")
            continue
        west, east = sorted((pair["even"], pair["odd"]), key=lambda name: components[name][2])
        west_box = box_of(components[west], sizes, dbu)
        east_box = box_of(components[east], sizes, dbu)
        west_side, _ = macro_pin_side(components[west][0], lef_pins, sizes, components[west][4], signal_pins)
        east_side, _ = macro_pin_side(components[east][0], lef_pins, sizes, components[east][4], signal_pins)
        channel = (east_box[0] - west_box[2]) / dbu
        checks.expect(west_side == "east" and east_side == "west" and abs(channel - CHANNEL_UM) <= 0.5,
                      f"lane {lane} tables face a {channel:.2f} um channel",
                      f"pins {west_side} and {east_side}")
        edge = "south" if lane < 2 else "north"
        gap = min(west_box[1] - core[1], east_box[1] - core[1]) if edge == "south" \
            else min(core[3] - west_box[3], core[3] - east_box[3])
        checks.expect(0 <= gap <= FLUSH_UM * dbu, f"lane {lane} tables flush with the {edge} edge",
                      f"{gap / dbu:.2f} um off")
        checks.expect(east_box[2] <= keepout[0] or edge == "south", f"lane {lane} tables west of the keep-out")
    boxes = {name: box_of(component, sizes, dbu) for name, component in macros.items()}
    for name, box in boxes.items():
        others = [other for other, other_box in boxes.items() if other != name and overlaps(box, other_box)]
        checks.expect(contains(core, box) and not others, f"macro {name} inside the core, clear of others",
                      ", ".join(others))

    # Scan chains
    checks.expect(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains")
    scan_flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    listed = [flop for flops in chains.values() for _, _, flop in flops]
    if spares:
        spare_flops = {name for name in scan_flops if name in spares}
        left_out = sorted(scan_flops - spare_flops - set(listed))
        chained = sorted(spare_flops & set(listed))
        twice = len(listed) - len(set(listed))
        faults = ([f"{len(left_out)} left out ({', '.join(left_out[:5])})"] if left_out else []) \
            + ([f"{len(chained)} spare flops chained ({', '.join(chained[:5])})"] if chained else []) \
            + ([f"{twice} twice"] if twice else [])
        checks.expect(not faults, f"every scan flop in exactly one chain ({len(scan_flops) - len(spare_flops)} flops), "
                      f"the {len(spare_flops)} spare flops in none ({SPARE_REASON})", ", ".join(faults))
    else:
        checks.expect(set(listed) == scan_flops and len(listed) == len(set(listed)),
                      f"every scan flop in exactly one chain ({len(scan_flops)} flops)",
                      f"{len(scan_flops - set(listed))} left out, {len(listed) - len(set(listed))} twice")
    plain = [name for name, component in components.items() if component[0].startswith("DFF")
             and not (component[0].startswith("DFFASRHQN") and name.startswith("u_rst_sync_"))
             and name not in spares]
    checks.expect(not plain, "no flop outside the chains but the reset synchronizers' own",
                  ", ".join(plain[:5]))
    clock_port, source_net = tracers(design)
    for chain, flops in sorted(chains.items()):
        domains = {clock_port(flop) for _, _, flop in flops}
        listed_domains = {domain for _, domain, _ in flops}
        broken = [flop for (_, _, previous), (_, _, flop) in zip(flops, flops[1:])
                  if design["nets"].get((previous, "QN")) is None
                  or source_net(flop, "SI") != design["nets"].get((previous, "QN"))]
        checks.expect(len(flops) <= SCAN_CHAIN_LIMIT and len(domains) == 1 and domains == listed_domains
                      and not broken and "u_meta" not in flops[-1][2],
                      f"chain {chain}: {len(flops)} flops on {', '.join(sorted(domains))}",
                      f"listed as {', '.join(sorted(listed_domains))}, {len(broken)} links broken, "
                      f"ends on {flops[-1][2]}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def check_dropin(checks, design, reference):
    """Outline, rows, keep-out, pins, macro sites and M8/M9 straps equal the released layout's."""
    checks.expect(design["die"] == reference["die"] and design["dbu"] == reference["dbu"],
                  "die equals the released layout's", f"{design['die']} against {reference['die']}")
    checks.expect(sorted(design["rows"]) == sorted(reference["rows"]),
                  f"{len(design['rows'])} rows equal the released layout's", f"{len(reference['rows'])} there")
    checks.expect(sorted(design["blockages"]) == sorted(reference["blockages"]),
                  "keep-out blockages equal the released layout's",
                  f"{sorted(design['blockages'])} against {sorted(reference['blockages'])}")
    for name, text in sorted(reference["pin_text"].items()):
        checks.expect(design["pin_text"].get(name) == text, f"pin {name} has its released shape and place",
                      design["pin_text"].get(name, "missing"))
    extra = sorted(set(design["pin_text"]) - set(reference["pin_text"]))
    checks.expect(not extra, "no pin beyond the released ones", ", ".join(extra))
    blocks = {name: component for name, component in reference["components"].items()
              if not PHYSICAL_ONLY.match(component[0]) and name in design["components"]
              and component[1] == "FIXED" and component[0].startswith("fakeram")}
    for name, component in sorted(blocks.items()):
        checks.expect(design["components"][name] == component, f"macro {name} on its released site",
                      f"{design['components'][name]} against {component}")
    released_macros = sum(1 for component in reference["components"].values() if component[0].startswith("fakeram"))
    checks.expect(len(blocks) == released_macros, f"{len(blocks)} of {released_macros} released macros here")
    straps = sorted(shape for shape in design["special"] if shape[0] in ("M8", "M9"))
    released = sorted(shape for shape in reference["special"] if shape[0] in ("M8", "M9"))
    checks.expect(straps == released and straps, f"{len(straps)} M8/M9 strap shapes equal the released layout's",
                  f"{len(released)} there")


def check_outline(checks, design, core, row_height, outline):
    """Die equal to DIE_AREA, and rows filling CORE_AREA to within a site and a row."""
    die_um, core_um, _ = outline
    dbu = design["dbu"]
    die = tuple(round(value * dbu) for value in die_um)
    checks.expect(design["die"] == die, "die equals DIE_AREA",
                  f"{design['die']} against {die}")
    target = tuple(round(value * dbu) for value in core_um)
    site = design["rows"][0][3]
    inside = contains(target, core)
    filled = (core[0] - target[0] < site and core[1] - target[1] < row_height
              and target[2] - core[2] < site and target[3] - core[3] < row_height)
    checks.expect(inside and filled, "rows fill CORE_AREA to within a site and a row",
                  f"rows span {core} against {target}")


def tracers(design):
    """Clock port of a flop, and the net that drives a pin through buffers and inverter pairs."""
    pins_of_net = {}
    for (instance, pin), net in design["nets"].items():
        pins_of_net.setdefault(net, []).append((instance, pin))
    masters = {name: component[0] for name, component in design["components"].items()}

    def driver(net, kinds):
        for instance, pin in pins_of_net.get(net, []):
            master = masters.get(instance, "")
            if pin == "GCLK" and "ICG" in kinds and master.startswith("ICG"):
                return instance, "CLK", False
            if pin == "Y" and master.startswith("BUF"):
                return instance, "A", False
            if pin == "Y" and "INV" in kinds and master.startswith("INV"):
                return instance, "A", True
        return None

    def clock_port(flop):
        net = design["nets"].get((flop, "CLK"))
        while net is not None:
            ports = [pin for instance, pin in pins_of_net.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            step = driver(net, ("ICG", "INV"))
            if step is None:
                return "none"
            net = design["nets"].get(step[:2])
        return "none"

    def source_net(instance, pin):
        net = design["nets"].get((instance, pin))
        inverted = False
        for _ in range(64):
            step = driver(net, ("INV",))
            if step is None:
                return None if inverted else net
            net = design["nets"].get(step[:2])
            inverted ^= step[2]
        return None

    return clock_port, source_net


if __name__ == "__main__":
    # A check that cannot run is never a pass: exit 2, apart from a failed target's 1.
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        sys.exit(2)
