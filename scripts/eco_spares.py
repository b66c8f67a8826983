#!/usr/bin/env python3
"""Metal-only ECO patch: the new RTL's difference mapped onto the layout's free spare cells.

The difference comes from scripts/eco_patch.py's comparison of the layout's
netlist with a synthesis of the new RTL that may use only the spare cells'
masters. Each new gate, register and clock gate then takes a free spare of
its master, nearest the cells that it joins; constants come from the
island's tie nets. Registers hang on a spare clock gate whose clock is the
nearest leaf of an ungated branch of their unit's tree, and join a clk scan
chain after a register of that leaf. Released cells only lose or gain
connections, and none is added, removed or moved.
"""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import (CLOCK_GATES, FLOPS, Netlist, Patch, Simulation, base_name, natural,  # noqa: E402
                       read_chains, read_functions, read_places, register_key, write_chains)

OUTPUT_PINS = ("Y", "QN", "GCLK", "H", "L")
TIE = "<tie>"

# Where an island has no spare of a master left, another spare does its
# function: an AO21 is an AO22 with both B pins joined, an AND2 an AO with
# its B side left on its tie, an OR2 an AO with both A pins joined, an
# inverter a two-input NAND or NOR with joined inputs.
SUBSTITUTES = {
    "AO21x1": [("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B", "Y": "Y"})],
    "AND2x2": [("AO21x1", {"A1": "A", "A2": "B", "B": TIE, "Y": "Y"}),
               ("AO22x1", {"A1": "A", "A2": "B", "B1": TIE, "B2": TIE, "Y": "Y"})],
    "OR2x2": [("AO21x1", {"A1": "A", "A2": "A", "B": "B", "Y": "Y"}),
              ("AO22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "Y": "Y"})],
    "INVx1": [("INVx2", {"A": "A", "Y": "Y"}), ("NAND2x1", {"A": "A", "B": "A", "Y": "Y"}),
              ("NOR2x1", {"A": "A", "B": "A", "Y": "Y"})],
    "BUFx2": [("BUFx4", {"A": "A", "Y": "Y"})],
}

# Last, a cell of the complementary function with an inverter after it
COMPLEMENTS = {
    "XNOR2x1": [("XOR2x1", {"A": "A", "B": "B", "Y": "Y"})],
    "XOR2x1": [("XNOR2x1", {"A": "A", "B": "B", "Y": "Y"})],
    "AND2x2": [("NAND2x1", {"A": "A", "B": "B", "Y": "Y"})],
    "OR2x2": [("NOR2x1", {"A": "A", "B": "B", "Y": "Y"})],
    "NAND2x1": [("AND2x2", {"A": "A", "B": "B", "Y": "Y"})],
    "NOR2x1": [("OR2x2", {"A": "A", "B": "B", "Y": "Y"})],
    "AO21x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B", "Y": "Y"})],
    "AO22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"})],
}
INVERTERS = [("INVx1_ASAP7_75t_R", {"A": "A", "Y": "Y"}), ("INVx2_ASAP7_75t_R", {"A": "A", "Y": "Y"}),
             ("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "A", "Y": "Y"}),
             ("NOR2x1_ASAP7_75t_R", {"A": "A", "B": "A", "Y": "Y"})]


def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("name\t"):
            continue
        fields = line.split("\t")
        name, master, island, x, y, tie = fields[:6]
        spares.append({"name": name, "master": master, "island": island,
                       "x": float(x), "y": float(y), "tie": tie})
    if not spares:
        raise SystemExit(f"no spare cells in {path}")
    return spares


class SpareMap:
    def __init__(self, patch, layout, spares, islands, dbu, home, avoid):
        self.home = home
        self.patch = patch
        self.layout = layout
        self.dbu = dbu
        self.free = defaultdict(list)
        self.ties = defaultdict(list)
        self.islands = islands
        for spare in spares:
            if spare["island"] not in islands or spare["name"] in avoid:
                continue
            if base_name(spare["master"]).startswith("TIE"):
                self.ties[spare["island"]].append(spare)
            else:
                self.free[spare["master"]].append(spare)
        self.centres = {}
        for island in islands:
            points = [(spare["x"], spare["y"]) for spare in spares if spare["island"] == island]
            self.centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.tap_margin = 0.0
        self.pins = []
        self.assigned = {}
        self.cell_of = {}
        self.substituted = []
        self.extra = []
        self.short = []
        self.place = {}
        self.island_of = {}

    def where(self, cell):
        """Place of a layout cell or of a patch cell already on a spare, in um."""
        if cell in self.place:
            return self.place[cell]
        point = self.patch.places.get(cell)
        if point is None:
            return None
        return (point[0] / self.dbu, point[1] / self.dbu)

    def neighbours(self, pins):
        points = []
        drivers = self.patch_drivers
        for pin, net in pins.items():
            if not net:
                continue
            cells = []
            if net in self.layout.drivers:
                cells.append(self.layout.drivers[net][0])
            if net in drivers:
                cells.append(drivers[net])
            cells += [cell for cell, _ in self.layout.loads.get(net, []) if cell != "assign"]
            cells += self.patch_loads.get(net, [])
            for cell in cells[:40]:
                point = self.where(cell)
                if point:
                    points.append(point)
        return points

    def assign(self, cells, anchors):
        """Each patch cell takes the free spare of its master nearest the cells that it joins: in its
        unit's island first, as itself, as a substitute or as its complement and an inverter, then in
        the next island."""
        self.patch_drivers = {}
        self.patch_loads = defaultdict(list)
        for name, master, pins, _ in cells:
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.patch_drivers[net] = name
                else:
                    self.patch_loads[net].append(name)
        pending = [cell for cell in cells]
        while pending:
            # cells that feed a released register first, then the most placed neighbours
            scored = []
            for cell in pending:
                points = self.neighbours(cell[2])
                scored.append(("new next state" not in cell[3] and "joins" not in cell[3], -len(points), natural(cell[0]), cell, points))
            scored.sort(key=lambda item: item[:3])
            cell, points = scored[0][3:]
            pending.remove(cell)
            name, master, pins, purpose = cell
            if points:
                target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                target = anchors[self.unit_of(purpose)]
            suffix = master[len(base_name(master)):]
            tiers = [[(master, None)],
                     [(base + suffix, pin_map) for base, pin_map in SUBSTITUTES.get(base_name(master), [])],
                     [(base + suffix, pin_map) for base, pin_map in COMPLEMENTS.get(base_name(master), [])]]
            chosen = None
            order = self.home[self.unit_of(purpose)]
            for pattern, island in self.pins:
                if re.match(pattern, purpose):
                    order = [island] + [other for other in order if other != island]
                    break
            taps = [self.where(self.layout.drivers[net][0]) for pin, net in pins.items()
                    if pin not in OUTPUT_PINS and self.tight(net)]
            if taps:
                target = (sum(x for x, _ in taps) / len(taps), sum(y for _, y in taps) / len(taps))
                # a cell that reads a released net with little slack goes to the unit's island
                # nearest that net, to keep the tap's wire short
                order = sorted(order, key=lambda island: abs(self.centres[island][0] - target[0])
                               + abs(self.centres[island][1] - target[1]))
            for island in order:
                for tier, options in enumerate(tiers):
                    for option, pin_map in options:
                        if not any(spare["island"] == island for spare in self.free.get(option, [])):
                            continue
                        if tier == 2 and not self.inverter(island, besides=option):
                            continue
                        chosen = (option, pin_map, island, tier)
                        break
                    if chosen:
                        break
                if chosen:
                    break
            if chosen is None:
                self.short.append((name, master, purpose))
                continue
            option, pin_map, island, tier = chosen
            best = self.take(option, island, target)
            if pin_map is not None:
                pins = {new: (TIE if old == TIE else pins[old]) for new, old in pin_map.items()}
                self.substituted.append((name, master, option))
            if tier == 2:
                inner = pins["Y"] + "_complement"
                output = pins["Y"]
                pins["Y"] = inner
                inverter = self.inverter(island)
                spare = self.take(inverter[0], island, (best["x"], best["y"]))
                extra = name + "_inverter"
                self.assigned[extra] = spare
                self.cell_of[extra] = (inverter[0], {pin: (inner if net == "A" else output) for pin, net in
                                                     inverter[1].items()})
                self.place[extra] = (spare["x"], spare["y"])
                self.extra.append((extra, purpose))
            self.assigned[name] = best
            self.cell_of[name] = (option, pins)
            self.place[name] = (best["x"], best["y"])

    def tight(self, net):
        return net in self.layout.drivers and self.patch.net_slack.get(net, float("inf")) < self.tap_margin

    def take(self, master, island, target):
        choices = [spare for spare in self.free[master] if spare["island"] == island]
        best = min(choices, key=lambda s: (abs(s["x"] - target[0]) + abs(s["y"] - target[1]), natural(s["name"])))
        self.free[master].remove(best)
        return best

    def inverter(self, island, besides=None):
        for master, pin_map in INVERTERS:
            count = sum(1 for spare in self.free.get(master, []) if spare["island"] == island)
            if count - (1 if master == besides else 0) > 0:
                return (master, pin_map)
        return None

    @staticmethod
    def unit_of(purpose):
        match = re.match(r"(u_\w+)", purpose)
        return match.group(1) if match else "u_csr"


def leaf_nets(layout, unit):
    """Clock nets that drive registers of a unit, among others, straight from a tree buffer, with their
    drivers."""
    leaves = {}
    for net, loads in layout.loads.items():
        driver = layout.drivers.get(net)
        if driver is None:
            continue
        master = base_name(layout.cells[driver[0]][0])
        if not master.startswith("BUF") or not net.startswith("clknet"):
            continue
        flops = [cell for cell, pin in loads if pin == "CLK" and cell in layout.cells
                 and base_name(layout.cells[cell][0]) in FLOPS]
        if any(cell != "assign" and base_name(layout.cells[cell][0]) in CLOCK_GATES for cell, _ in loads):
            continue
        if any(register_key(cell).startswith(unit + ".") for cell in flops) and ungated(layout, net):
            leaves[net] = (driver[0], flops)
    return leaves


def port_registers(layout):
    """Registers that drive an output port or take an input port, through buffers and inverters alone:
    a later clock would move the block's port timing."""
    found = set()

    def back(net, depth):
        driver = layout.drivers.get(net)
        if driver is None or depth > 4:
            return
        master, pins = layout.cells[driver[0]]
        base = base_name(master)
        if base in FLOPS:
            found.add(driver[0])
        elif base.startswith(("BUF", "INV")):
            back(pins["A"], depth + 1)

    def forward(net, depth):
        if depth > 4:
            return
        for cell, pin in layout.loads.get(net, []):
            if cell == "assign":
                continue
            master, pins = layout.cells[cell]
            base = base_name(master)
            if base in FLOPS and pin == "D":
                found.add(cell)
            elif base.startswith(("BUF", "INV")):
                forward(pins["Y"], depth + 1)

    for port in layout.outputs:
        back(port, 0)
    for port in layout.inputs:
        forward(port, 0)
    return found


def ungated(layout, net):
    """Whether a clock net comes from the clk port through buffers and inverters alone."""
    for _ in range(64):
        if net == "clk":
            return True
        driver = layout.drivers.get(net)
        if driver is None:
            return net == "clk" or layout.assigns.get(net) == "clk"
        master, pins = layout.cells[driver[0]]
        if not base_name(master).startswith(("BUF", "INV")):
            return False
        net = pins["A"]
    return False


class JoinPatch(Patch):
    """A changed register whose new next state only joins its released one takes the new term on
    the early inputs of the released gate that drives it, so that the late input gains no level:
    an OR term joins an AO21's product as an AO22, and a select with its value joins an OA gate's
    other input groups."""

    def __init__(self, *args, joins=None, **kwargs):
        super().__init__(*args, **kwargs)
        self.joins = joins or []
        self.island_anchors = {}
        self.current_unit = None
        self.seeds = None
        self.caches = {}
        self.net_slack = {}
        self.joined = []

    def use_unit(self, unit):
        """Each unit's logic realizes the nets it reads on its own, so that no released net is read
        from two islands."""
        if unit == self.current_unit:
            return
        if self.seeds is None:
            self.seeds = dict(self.realized)
        self.caches[self.current_unit] = self.realized
        self.realized = self.caches.get(unit) or dict(self.seeds)
        self.current_unit = unit

    def module_anchor(self, cell):
        """The home island of the register's unit, so that the new logic reads the nearest of the
        released nets that carry a value."""
        for unit, point in self.island_anchors.items():
            if register_key(cell).startswith(unit + "."):
                self.use_unit(unit)
                return point
        return super().module_anchor(cell)

    def preferred(self, nets):
        """Among equal nets, those with setup slack to spare before the rest, then the nearest."""
        def rank(net):
            driver = self.layout.drivers.get(net)
            buffered = driver is not None and base_name(self.layout.cells[driver[0]][0]).startswith(("BUF", "HB"))
            place = self.place_of_net(net)
            distance = 0.0
            if self.anchor and place:
                distance = abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1])
            tight = self.net_slack.get(net, float("inf")) < self.options.tap_margin
            return (net in self.layout.inputs, tight, round(distance, -3), buffered, net)
        return sorted(nets, key=rank)

    def join_of(self, key):
        for pattern, kind, nets in self.joins:
            if re.fullmatch(pattern, key):
                index = re.fullmatch(r".*\[(\d+)\]", key)
                bit = index.group(1) if index else None
                return kind, [net.replace("*", bit) if bit is not None else net for net in nets]
        return None

    def build(self):
        changed, added, gates = self.compare()
        self.changed, self.added, self.added_gates = changed, added, gates
        plain = [cell for cell in changed if self.join_of(register_key(cell)) is None]
        joined = [cell for cell in changed if cell not in plain]
        self.changed_plain = plain
        saved = self.compare
        self.compare = lambda: (plain, added, gates)
        try:
            Patch.build(self)
        finally:
            self.compare = saved
        self.changed = changed
        for cell in joined:
            self.join(cell)

    def late_pin(self, pins, inputs):
        return max(inputs, key=lambda pin: (self.depth(pins[pin]), pin))

    def join(self, cell):
        key = register_key(cell)
        kind, golden_nets = self.join_of(key)
        layout_cell = self.layout_registers[key]
        old = self.layout.cells[layout_cell][1]["D"]
        driver = self.layout.drivers.get(old)
        if driver is None or len(self.layout.loads.get(old, [])) != 1:
            raise SystemExit(f"{key}: its released next state has no gate of its own to join")
        gate = driver[0]
        master, pins = self.layout.cells[gate]
        base = base_name(master)
        functions = self.golden_sim.functions[base]
        inputs = [pin for pin in pins if pin not in functions]
        late = self.late_pin(pins, inputs)
        purpose = f"{key}: joins {gate}"
        self.module_anchor(cell)
        self.anchor = self.place_of_net(old)
        if kind == "or":
            if not base.startswith("AO21") or late != "B":
                raise SystemExit(f"{key}: {gate} is {master} with its late input on {late}, not an AO21's B")
            term = self.realize(golden_nets[0], purpose)
            first, second = term, term
            # a term that is a new AND gate of its own folds into the AO22
            for index, (name, master_name, term_pins, _) in enumerate(self.cells):
                if term_pins.get("Y") != term or base_name(master_name) != "AND2x2":
                    continue
                uses = sum(1 for _, _, other, _ in self.cells for pin, net in other.items() if pin != "Y" and net == term)
                if uses == 0 and term not in self.realized.values() or uses == 0:
                    first, second = term_pins["A"], term_pins["B"]
                    del self.cells[index]
                break
            output = self.new_net(purpose)
            self.new_cell("AO22x1_ASAP7_75t_R", {"A1": pins["A1"], "A2": pins["A2"], "B1": first, "B2": second,
                                                 "Y": output}, purpose)
            for pin in ("A1", "A2"):
                self.rewired.append((gate, pin, pins[pin], output))
        elif kind == "mux":
            if not base.startswith("OA"):
                raise SystemExit(f"{key}: {gate} is {master}, not an OR-AND gate")
            select = self.realize(golden_nets[0], purpose)
            value = self.realize(golden_nets[1], purpose)
            groups = defaultdict(list)
            for pin in inputs:
                groups[pin[0]].append(pin)
            late_group = late[0]
            others = [pin for pin in groups[late_group] if pin != late]
            if not others:
                raise SystemExit(f"{key}: the late input {late} of {gate} has no partner in its group")
            rest = sorted(group for group in groups if group != late_group)
            if not rest:
                raise SystemExit(f"{key}: {gate} has one input group only")

            def or_with_select(pin):
                output = self.new_net(purpose)
                self.new_cell("OR2x2_ASAP7_75t_R", {"A": pins[pin], "B": select, "Y": output}, purpose)
                self.rewired.append((gate, pin, pins[pin], output))

            # the late input's group and all but one other group are forced true under the select
            or_with_select(others[0])
            for group in rest[1:]:
                or_with_select(groups[group][0])
            # the first other group takes the value under the select
            chosen = groups[rest[0]]
            distinct = sorted({pins[pin] for pin in chosen})
            either = distinct[0]
            for net in distinct[1:]:
                output = self.new_net(purpose)
                self.new_cell("OR2x2_ASAP7_75t_R", {"A": either, "B": net, "Y": output}, purpose)
                either = output
            inverse = self.new_net(purpose)
            self.new_cell("INVx1_ASAP7_75t_R", {"A": select, "Y": inverse}, purpose)
            output = self.new_net(purpose)
            self.new_cell("AO22x1_ASAP7_75t_R", {"A1": select, "A2": value, "B1": inverse, "B2": either,
                                                 "Y": output}, purpose)
            for pin in chosen:
                self.rewired.append((gate, pin, pins[pin], output))
        else:
            raise SystemExit(f"unknown join {kind}")
        self.joined.append((key, kind, gate))


def buffer_nets(cells, mapper, patch, layout, fanout_limit):
    """Spare buffers where a new net crosses to another island or has many loads, and where a released
    net gains several loads: the released net then sees one buffer, and a long or heavy new net a
    stronger driver."""
    drivers = {}
    loads = defaultdict(list)
    for index, (name, master, pins, purpose) in enumerate(cells):
        for pin, net in pins.items():
            if not net or net == TIE:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = index
            elif pin not in ("SE", "CLK"):
                loads[net].append(("cell", index, pin))
    for index, (cell, pin, old, new) in enumerate(patch.rewired):
        loads[new].append(("move", index, pin))
    clocks = {pins["GCLK"] for _, m, pins, _ in cells if base_name(m) in CLOCK_GATES}
    clocks |= {pins["Y"] for _, m, pins, _ in cells if m.startswith("BUFx6f")}
    added = []

    def island_of(load):
        kind, index, _ = load
        if kind == "cell":
            return mapper.assigned[cells[index][0]]["island"]
        return None

    def spare_buffer(island, near):
        for master in ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"):
            if any(spare["island"] == island for spare in mapper.free.get(master, [])):
                return master, mapper.take(master, island, near)
        return None, None

    def move(load, net):
        kind, index, pin = load
        if kind == "cell":
            cells[index][2][pin] = net
        else:
            cell, pin_name, old, _ = patch.rewired[index]
            patch.rewired[index] = (cell, pin_name, old, net)

    for net in sorted(loads, key=natural):
        if net in clocks or net.startswith("clknet") or net in ("1'b0", "1'b1"):
            continue
        sinks = loads[net]
        if net in drivers:
            name, master, pins, purpose = cells[drivers[net]]
            if base_name(master) in CLOCK_GATES or base_name(master) in FLOPS and "QN" not in pins:
                continue
            island = mapper.assigned[name]["island"]
            far = [load for load in sinks if island_of(load) not in (None, island)]
            if far:
                groups = [(island, far, mapper.place[name])]
            elif len(sinks) > fanout_limit:
                groups = [(island, sinks, mapper.place[name])]
            else:
                continue
        else:
            # a released net read by the patch: one buffer per island that reads it twice or more
            by_island = defaultdict(list)
            for load in sinks:
                if island_of(load):
                    by_island[island_of(load)].append(load)
            groups = []
            for island, group in sorted(by_island.items()):
                if len(group) >= 2:
                    points = [mapper.place[cells[index][0]] for _, index, _ in group]
                    groups.append((island, group, (sum(x for x, _ in points) / len(points),
                                                   sum(y for _, y in points) / len(points))))
            purpose = f"{net}: read by the patch"
        for island, group, near in groups:
            master, spare = spare_buffer(island, near)
            if spare is None:
                continue
            buffered = f"{net}_{island}_buffered"
            name = f"buffer_{len(added)}"
            for load in group:
                move(load, buffered)
            unit = next((cells[index][3] for kind, index, _ in group if kind == "cell"), purpose)
            added.append((name, master, {"A": net, "Y": buffered}, f"{unit.split(':')[0]}: buffer of {net}"))
            mapper.assigned[name] = spare
            mapper.place[name] = (spare["x"], spare["y"])
    cells.extend(added)
    return len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--golden", required=True, help="synthesis of the new RTL on the spare masters")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--spares", required=True, help="the layout's spare-cell table")
    parser.add_argument("--island", action="append", required=True,
                        help="UNIT=ISLAND,...: the islands that take a unit's new logic, nearest first")
    parser.add_argument("--clock-buffer", action="append", default=[],
                        help="UNIT: its new clock gates drive their registers through the island's BUFx6f")
    parser.add_argument("--join", action="append", default=[],
                        help="REGISTER=or:NET or REGISTER=mux:SELECT,VALUE; * in REGISTER stands for a bit")
    parser.add_argument("--buffer-above", type=int, default=8,
                        help="a clock gate of more registers than this drives them through the clock buffer")
    parser.add_argument("--net-slack", help="worst setup slack (ps) of each released net")
    parser.add_argument("--tap-margin", type=float, default=60.0,
                        help="released nets with less setup slack (ps) are read only where no other net will do")
    parser.add_argument("--fanout-limit", type=int, default=8,
                        help="a new net with more loads takes a spare buffer")
    parser.add_argument("--pin", action="append", default=[],
                        help="REGISTER=ISLAND: the logic of registers or clock gates whose name starts so goes first to ISLAND")
    parser.add_argument("--leaf-margin", type=float, default=40.0,
                        help="a leaf whose registers launch paths with less setup slack (ps) clocks a new gate last")
    parser.add_argument("--avoid", action="append", default=[],
                        help="SPARE: a spare that the router could not reach, left free")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sat", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="gate-level patch to write")
    parser.add_argument("--patched", required=True, help="patched netlist to write")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--chain-limit", type=int, default=500)
    parser.add_argument("--level", required=True)
    parser.add_argument("--scope", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--tries", type=int, default=4)
    parser.add_argument("--cone-limit", type=int, default=4000)
    parser.add_argument("--sat-timeout", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dbu", type=float, default=1000.0)
    options = parser.parse_args()
    options.sat = options.sat.split()
    options.prefix = "eco"
    options.hold = ["scan_en=0"]
    Path(options.work).mkdir(parents=True, exist_ok=True)

    random.seed(options.seed)
    functions, inputs = read_functions(options.liberty)
    held = {"scan_en": 0}
    golden = Netlist(options.golden)
    layout = Netlist(options.layout)
    golden.connect(functions)
    layout.connect(functions)
    sources = {}
    layout_sim = Simulation(layout, functions, sources, options.patterns, held)
    golden_sim = Simulation(golden, functions, sources, options.patterns, held)
    golden_sim.cell_inputs = inputs

    # Spare nets are no candidates for the new logic's inputs
    spares = read_spares(options.spares)
    spare_names = {spare["name"] for spare in spares}
    unknown = set(options.avoid) - spare_names
    if unknown:
        raise SystemExit(f"no such spares to avoid: {', '.join(sorted(unknown))}")

    homes = {unit: order.split(",") for unit, order in (item.split("=") for item in options.island)}
    joins = []
    for item in options.join:
        register, _, rule = item.partition("=")
        kind, _, nets = rule.partition(":")
        pattern = re.escape(register).replace(r"\*", r"\d+")
        joins.append((pattern, kind, nets.split(",")))
    patch = JoinPatch(golden, layout, golden_sim, layout_sim, (functions, held), options, joins=joins)
    for value in list(patch.index):
        kept = [net for net in patch.index[value]
                if not (net in layout.drivers and layout.drivers[net][0] in spare_names)]
        patch.index[value] = kept
    for unit, order in homes.items():
        points = [(s["x"], s["y"]) for s in spares if s["island"] == order[0]]
        patch.island_anchors[unit] = (options.dbu * sum(x for x, _ in points) / len(points),
                                      options.dbu * sum(y for _, y in points) / len(points))
    if options.net_slack:
        for line in Path(options.net_slack).read_text().splitlines():
            if line and not line.startswith("#"):
                name, value = line.split("\t")
                patch.net_slack[name.replace("\\", "")] = float(value)
    patch.layout_registers = {key: cell for key, cell in patch.layout_registers.items() if cell not in spare_names}
    patch.layout_gates = {key: cell for key, cell in patch.layout_gates.items() if cell not in spare_names}
    patch.build()
    patch.fold()
    patch.sweep()

    islands = {unit: order[0] for unit, order in homes.items()}
    mapper = SpareMap(patch, layout, spares, {i for order in homes.values() for i in order}, options.dbu, homes, set(options.avoid))
    mapper.tap_margin = options.tap_margin
    for item in options.pin:
        pattern, _, island = item.rpartition("=")
        mapper.pins.append((re.escape(pattern).replace(r"\*", ".*"), island))
    anchors = {}
    for unit, island in islands.items():
        points = [(s["x"], s["y"]) for s in spares if s["island"] == island]
        anchors[unit] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Constants from the island's tie nets
    cells = []
    tie_net = {}
    for name, master, pins, purpose in patch.cells:
        base = base_name(master)
        if base.startswith("TIE"):
            unit = SpareMap.unit_of(purpose)
            ties = mapper.ties[islands[unit]]
            if base != "TIELOx1" or not ties:
                raise SystemExit(f"{name}: only a low constant comes from a spare tie ({master})")
            output = pins["L"]
            tie_net[output] = ties[0]["tie"]
            continue
        cells.append((name, master, pins, purpose))
    for index, (name, master, pins, purpose) in enumerate(cells):
        cells[index] = (name, master, {pin: tie_net.get(net, net) for pin, net in pins.items()}, purpose)
    patch.rewired = [(cell, pin, old, tie_net.get(new, new)) for cell, pin, old, new in patch.rewired]

    # Clock gates: clock from a leaf of the unit's ungated tree, and for a
    # unit that asks for it, the island's clock buffer after the gate
    gates = [cell for cell in cells if base_name(cell[1]) in CLOCK_GATES]
    mapper.assign(gates, anchors)
    ports = port_registers(layout)
    buffers = []
    for name, master, pins, purpose in gates:
        unit = SpareMap.unit_of(purpose)
        leaves = leaf_nets(layout, unit)
        if not leaves:
            # a placed layout has no tree yet: its registers sit on the clock port's net
            flops = [cell for cell, pin in layout.loads.get("clk", []) if pin == "CLK" and cell in layout.cells
                     and register_key(cell).startswith(unit + ".")]
            if not flops:
                raise SystemExit(f"no ungated leaf of {unit} to clock {name}")
            leaves = {"clk": (None, flops)}
        spot = mapper.place[name]

        def distance(item):
            # a leaf of port registers would move the block's port timing, and one whose
            # registers launch paths with little slack would lose it to the later clock that the
            # gate's load gives them
            net, (driver, flops) = item
            launch = min((patch.net_slack.get(layout.cells[flop][1].get("QN"), float("inf")) for flop in flops),
                         default=float("inf"))
            point = mapper.where(driver) if driver else spot
            return (any(flop in ports for flop in flops), launch < options.leaf_margin,
                    abs(point[0] - spot[0]) + abs(point[1] - spot[1]), net)
        leaf = min(leaves.items(), key=distance)[0]
        pins["CLK"] = leaf
        sinks = sum(1 for _, m, p, _ in cells if base_name(m) in FLOPS and p.get("CLK") == pins["GCLK"])
        if unit in options.clock_buffer and sinks > options.buffer_above:
            gated = pins["GCLK"]
            inner = gated + "_gate"
            pins["GCLK"] = inner
            buffers.append((name + "_buffer", "BUFx6f_ASAP7_75t_R", {"A": inner, "Y": gated},
                            f"{purpose}: clock buffer"))
    others = [cell for cell in cells if base_name(cell[1]) not in CLOCK_GATES] + buffers
    mapper.assign(others, anchors)
    cells = [(name, *mapper.cell_of.get(name, (master, pins)), purpose) for name, master, pins, purpose in gates + others]
    cells += [(name, *mapper.cell_of[name], f"{purpose}, inverter") for name, purpose in mapper.extra]
    tally = defaultdict(lambda: defaultdict(int))
    for name, master, pins, purpose in cells:
        tally[SpareMap.unit_of(purpose)][base_name(master)] += 1
    for unit in sorted(tally):
        print(f"needed by {unit}: " + ", ".join(f"{m} {n}" for m, n in sorted(tally[unit].items())))
    with open(Path(options.work) / "cells.txt", "w") as dump:
        for name, master, pins, purpose in cells:
            dump.write(f"{name} {base_name(master)} {purpose} :: " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
        for cell, pin, old, new in patch.rewired:
            dump.write(f"move {cell}/{pin} {old} -> {new}\n")
    if mapper.short:
        for name, master, purpose in mapper.short:
            print(f"short: {name} {master} ({purpose})")
        raise SystemExit(f"{len(mapper.short)} cells found no free spare of their master")

    # Scan enables from the nearest released register's
    enables = []
    for name, (master, pins) in layout.cells.items():
        if name in spare_names or base_name(master) not in FLOPS or "SE" not in pins:
            continue
        point = mapper.where(name)
        if point:
            enables.append((point, pins["SE"]))
    for name, master, pins, purpose in cells:
        if "SE" in pins:
            spot = mapper.place[name]
            pins["SE"] = min(enables, key=lambda item: (abs(item[0][0] - spot[0]) + abs(item[0][1] - spot[1]),
                                                        item[1]))[1]

    buffers_added = buffer_nets(cells, mapper, patch, layout, options.fanout_limit)
    print(f"spare buffers on crossing, heavy or read released nets: {buffers_added}")

    # Scan: each gate's registers join a clk chain after a register of the gate's leaf
    chains, fields_of = read_chains(options.chains)
    gate_of_clock = {}
    for name, master, pins, purpose in cells:
        if base_name(master) in CLOCK_GATES:
            gate_of_clock[pins["GCLK"]] = pins["CLK"]
    buffer_source = {pins["Y"]: pins["A"] for name, master, pins, _ in cells if master.startswith("BUFx6f")}
    groups = defaultdict(list)
    cell_pins = {name: pins for name, _, pins, _ in cells}
    for name, master, pins, purpose in cells:
        if base_name(master) in FLOPS:
            clock = pins["CLK"]
            clock = buffer_source.get(clock, clock)
            leaf = gate_of_clock.get(clock)
            if leaf is None:
                raise SystemExit(f"{name} is on no new clock gate")
            groups[leaf].append(name)
    stitched = []
    for leaf, flops in sorted(groups.items()):
        flops.sort(key=lambda name: natural(register_key(name)))
        anchor = mapper.place[flops[0]]
        best = None
        for chain, members in chains.items():
            if fields_of[chain][0] != "clk" or len(members) + len(flops) > options.chain_limit:
                continue
            for index, flop in enumerate(members[:-1]):
                if layout.cells.get(flop, (None, {}))[1].get("CLK") != leaf:
                    continue
                # no hop next to a synchronizer's register
                if "sync" in flop or "sync" in members[index + 1]:
                    continue
                point = mapper.where(flop)
                gap = abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])
                if best is None or (gap, flop) < best[0]:
                    best = ((gap, flop), chain, index)
        if best is None:
            raise SystemExit(f"no clk chain with room has a register on {leaf}")
        _, chain, index = best
        successor = chains[chain][index + 1]
        link = layout.cells[successor][1]["SI"]
        for flop in flops:
            cell_pins[flop]["SI"] = link
            link = cell_pins[flop]["QN"]
        patch.rewired.append((successor, "SI", layout.cells[successor][1]["SI"], link))
        chains[chain][index + 1:index + 1] = [mapper.assigned[flop]["name"] for flop in flops]
        stitched.append((flops, chain, chains[chain][index], successor, leaf))
    write_chains(chains, fields_of, options.chains_out,
                 f"with the spare registers that the patch of {options.level} uses")

    # Patch, by spare
    lines = [f"# Generated by scripts/eco_spares.py for {options.level}; do not edit.",
             f"# From the layout's netlist {options.layout}, its spare-cell table {options.spares}",
             f"# and the new RTL's synthesis on the spare masters {options.golden}.",
             f"# New registers {len(patch.added)}, new clock gates {len(patch.added_gates)}, "
             f"changed registers {len(patch.changed)}; spares used {len(cells)}, "
             f"released pins moved {len(patch.rewired)}, released cells left unloaded {len(patch.removed)}.",
             "# use_spare SPARE MASTER ISLAND {PIN NET ...}: the spare's pins leave its tie nets for these",
             "# move_pin CELL PIN NET: a released pin leaves its net for this one",
             ""]
    by_purpose = defaultdict(list)
    order = []
    for cell in cells:
        if cell[3] not in by_purpose:
            order.append(cell[3])
        by_purpose[cell[3]].append(cell)
    renamed = {}
    for name, master, pins, purpose in cells:
        renamed[name] = mapper.assigned[name]["name"]
    for purpose in order:
        lines.append(f"# {purpose}")
        for name, master, pins, _ in by_purpose[purpose]:
            spare = mapper.assigned[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()) if net and net != TIE)
            lines.append(f"use_spare {spare['name']} {master} {spare['island']} {{{connections}}}")
        lines.append("")
    lines.append("# Released pins")
    for cell, pin, old, new in patch.rewired:
        lines.append(f"move_pin {{{cell}}} {pin} {{{new}}} ;# was {old}")
    lines.append("")
    if patch.removed:
        lines.append("# Released cells whose loads all moved; they stay in place, unloaded")
        for cell in patch.removed:
            lines.append(f"# unloaded {cell}")
        lines.append("")
    for flops, chain, before, after, leaf in stitched:
        lines.append(f"# Scan chain {chain}: {', '.join(renamed[f] for f in flops)} between {before} and {after} "
                     f"(leaf {leaf})")
    Path(options.out).write_text("\n".join(lines) + "\n")

    # Patched netlist: the spares take the new cells' pins
    released_moves = len(patch.rewired)
    moved = {(cell, pin): net for cell, pin, _, net in patch.rewired}
    for name, master, pins, purpose in cells:
        spare = mapper.assigned[name]["name"]
        if layout.cells[spare][0] != master:
            raise SystemExit(f"{spare} is {layout.cells[spare][0]}, not {master}")
        merged = dict(layout.cells[spare][1])
        for pin, net in pins.items():
            if net and net != TIE:
                merged[pin] = net
        layout.cells[spare] = (master, merged)
    patch.cells = []
    patch.removed = []
    patch.rewired = [(cell, pin, None, net) for (cell, pin), net in moved.items()]
    eco_patch.write_netlist(layout, patch, options.patched)

    used = defaultdict(lambda: defaultdict(int))
    for name in mapper.assigned:
        spare = mapper.assigned[name]
        used[spare["island"]][spare["master"]] += 1
    for key, kind, gate in patch.joined:
        print(f"joined: {key} ({kind}) on {gate}")
    print(f"registers proved unchanged {patch.proved}, changed {len(patch.changed)}, new {len(patch.added)}, "
          f"new clock gates {len(patch.added_gates)}; solver questions {patch.questions}")
    for island in sorted(used):
        print(f"island {island}: " + ", ".join(f"{base_name(m)} {n}" for m, n in sorted(used[island].items())))
    for name, master, option in mapper.substituted:
        print(f"substituted: {name} {base_name(master)} on a spare {base_name(option)}")
    for flops, chain, before, after, leaf in stitched:
        print(f"chain {chain}: {len(flops)} registers after {before} on {leaf}")
    print(f"spares used {len(cells)}, released pins moved {released_moves}")


if __name__ == "__main__":
    sys.exit(main())
