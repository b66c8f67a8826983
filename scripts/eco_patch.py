#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that turn a layout's netlist into the new RTL's.

Both netlists are simulated on the same random values of every register,
port and macro output, matched by name. A register of the new netlist whose
next state differs from the layout's, or that the layout lacks, gets its
input cone copied from the new netlist, down to the first nets that the
layout already has (same value on every pattern, or its inverse). Layout
cells that only fed a replaced input are removed.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LIBRARY_FILES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]

# Registers and clock gates of the kit, with their pins
FLOPS = {"DFFHQNx1": "QN", "DFFHQNx2": "QN", "DFFHQNx3": "QN", "DFFHQx4": "Q",
         "SDFHx1": "QN", "SDFHx2": "QN", "SDFHx3": "QN", "SDFHx4": "QN", "DFFASRHQNx1": "QN"}
CLOCK_GATES = {"ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5", "ICGx6", "ICGx7", "ICGx8"}
TIES = {"TIEHIx1": 1, "TIELOx1": 0}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# New registers are scan flops, and new logic starts at RVT
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def rvt(master):
    return base_name(master) + "_ASAP7_75t_R"


# Liberty functions
def read_functions(lib_dir):
    """Output pin functions of every combinational cell, by base name."""
    functions = {}
    inputs = {}
    for group in LIBRARY_FILES:
        paths = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        if not paths:
            raise SystemExit(f"no {group} library in {lib_dir}")
        path = paths[0]
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = base_name(match.group(1))
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, inputs


TOKEN = re.compile(r"\s*(\w+|[!*&+|^'()])")


def parse_function(text):
    """A Liberty function as a tree of ('pin', name), ('const', 0 or 1), ('not', a), ('and' | 'or' | 'xor', a, b)."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text!r}")
    return result


def python_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_expression(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def compile_function(text):
    """A Liberty function as a Python function of pin values, each a bit per pattern."""
    return eval(f"lambda v, mask: {python_expression(parse_function(text))}")


# Netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.assigns = {}
        self.read(Path(path).read_text())
        self.drivers = {}
        self.loads = defaultdict(list)

    @staticmethod
    def net_list(expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            items = [item.strip() for item in expression[1:-1].split(",")]
            nets = []
            for item in items:
                nets.extend(Netlist.net_list(item, widths))
            return nets
        if re.fullmatch(r"\d+'[bh][01]", expression):
            return ["1'b" + str(int(expression.split("'")[1][1:], 2 if "b" in expression else 16) & 1)]
        name = expression.lstrip("\\").strip()
        if name in widths and widths[name] > 1:
            return [f"{name}[{bit}]" for bit in reversed(range(widths[name]))]
        return [name]

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.module_line = text[text.index("module"):text.index(";") + 1]
        self.port_statements = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    width = int(high) - int(low) + 1 if high else 1
                    widths[name] = width
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                    if kind != "wire" and statement not in self.port_statements:
                        self.port_statements.append(statement)
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                left = self.net_list(match.group(1), widths)
                right = self.net_list(match.group(2), widths)
                for target, source in zip(left, right):
                    self.assigns[target] = source
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{self.path}: cannot parse statement: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = self.net_list(expression, widths) if expression.strip() else []
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in zip(reversed(range(len(nets))), nets):
                        pins[f"{pin}[{bit}]"] = net
            self.cells[name.lstrip("\\")] = (master, pins)

    def connect(self, functions):
        for name, (master, pins) in self.cells.items():
            base = base_name(master)
            for pin, net in pins.items():
                if self.is_output(base, pin, functions):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))

    @staticmethod
    def is_output(base, pin, functions):
        if base in FLOPS:
            return pin == FLOPS[base]
        if base in CLOCK_GATES:
            return pin == "GCLK"
        if base in TIES:
            return pin in ("H", "L")
        if base in functions:
            return pin in functions[base]
        return pin.split("[")[0] in ("rd_out",)


def register_key(name):
    return name.split("$")[0]


class Simulation:
    """Values of every net on a set of random patterns shared between netlists by name."""

    def __init__(self, netlist, functions, sources, width, held):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.sources = sources
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.values = {}
        self.evaluate()

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(self.width)
        return self.sources[key]

    def function(self, base, pin):
        key = (base, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[base][pin])
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.resolve(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def resolve(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            self.values[net] = self.mask if net == "1'b1" else 0
            return []
        if net in self.held:
            self.values[net] = self.mask if self.held[net] else 0
            return []
        if net in netlist.inputs:
            self.values[net] = self.source(("port", net))
            return []
        if net in netlist.assigns:
            source = netlist.assigns[net]
            if source not in self.values:
                return [source]
            self.values[net] = self.values[source]
            return []
        if net not in netlist.drivers:
            # an undriven net reads 0, as in the equivalence check
            self.values[net] = 0
            return []
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        base = base_name(master)
        if base in FLOPS:
            state = self.source(("register", register_key(cell)))
            self.values[net] = state if pin == "Q" else state ^ self.mask
            return []
        if base in CLOCK_GATES:
            self.values[net] = self.source(("clock", cell))
            return []
        if base in TIES:
            self.values[net] = self.mask if TIES[base] else 0
            return []
        if base not in self.functions:
            self.values[net] = self.source(("macro", cell, pin))
            return []
        needed = [pins[input_pin] for input_pin in self.netlist_inputs(base, pins) if pins[input_pin] not in self.values]
        if needed:
            return needed
        values = {input_pin: self.values[pins[input_pin]] for input_pin in self.netlist_inputs(base, pins)}
        self.values[net] = self.function(base, pin)(values, self.mask) & self.mask
        return []

    def inputs_of(self, base):
        return [pin for pin in self.cell_inputs[base]]

    def netlist_inputs(self, base, pins):
        return [pin for pin in pins if pin not in self.functions[base]]

    def evaluate(self):
        for net in list(self.netlist.drivers):
            self.value(net)

    # Next state of a register: its D value where its clock gates are open
    def clock_enable(self, cell):
        netlist = self.netlist
        enable = self.mask
        net = netlist.cells[cell][1].get("CLK")
        seen = 0
        while net in netlist.drivers and seen < 64:
            seen += 1
            driver, _ = netlist.drivers[net]
            master, pins = netlist.cells[driver]
            base = base_name(master)
            if base in CLOCK_GATES:
                enable &= self.value(pins["ENA"]) | self.value(pins["SE"])
                net = pins["CLK"]
            elif base.startswith(("BUF", "INV", "HB")):
                net = pins["A"]
            else:
                break
        return enable, net

    def next_state(self, cell):
        master, pins = self.netlist.cells[cell]
        state = self.source(("register", register_key(cell)))
        data = self.value(pins["D"])
        if base_name(master).startswith("SDFH"):
            select = self.value(pins["SE"])
            data = (data & ~select) | (self.value(pins["SI"]) & select)
        enable, root = self.clock_enable(cell)
        return ((data & enable) | (state & ~enable)) & self.mask, root


# Satisfiability
class ConeTooLarge(Exception):
    pass


class Cnf:
    """Clauses of one question, with a literal for each net of either netlist that it needs."""

    def __init__(self, functions, held, limit=None):
        self.functions = functions
        self.held = held
        self.limit = limit
        self.trees = {}
        self.clauses = []
        self.count = 1
        self.clauses.append([1])
        self.sources = {}
        self.literals = {}

    def variable(self):
        self.count += 1
        return self.count

    def tree(self, base, pin):
        key = (base, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.functions[base][pin])
        return self.trees[key]

    def gate(self, kind, a, b):
        if kind == "and":
            if a == -1 or b == -1:
                return -1
            if a == 1:
                return b
            if b == 1:
                return a
            out = self.variable()
            self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
            return out
        if kind == "or":
            return -self.gate("and", -a, -b)
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return 1 if tree[1] else -1
        if kind == "not":
            return -self.encode(tree[1], pins)
        return self.gate(kind, self.encode(tree[1], pins), self.encode(tree[2], pins))

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def net(self, netlist, net):
        """The literal of a net, its cone encoded down to registers, ports and macros."""
        memo = self.literals.setdefault(id(netlist), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            literal, pending = self.resolve(netlist, current, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = literal
            stack.pop()
            if self.limit and len(memo) > self.limit:
                raise ConeTooLarge(net)
        return memo[net]

    def resolve(self, netlist, net, memo):
        if net in ("1'b0", "1'b1"):
            return (1 if net == "1'b1" else -1), []
        if net in self.held:
            return (1 if self.held[net] else -1), []
        if net in netlist.inputs:
            return self.source(("port", net)), []
        if net in netlist.assigns:
            source = netlist.assigns[net]
            return memo.get(source), ([] if source in memo else [source])
        if net not in netlist.drivers:
            return -1, []
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        base = base_name(master)
        if base in FLOPS:
            state = self.source(("register", register_key(cell)))
            return (state if pin == "Q" else -state), []
        if base in CLOCK_GATES:
            return self.source(("clock", cell)), []
        if base in TIES:
            return (1 if TIES[base] else -1), []
        if base not in self.functions:
            return self.source(("macro", cell, pin)), []
        inputs = [p for p in pins if p not in self.functions[base]]
        pending = [pins[p] for p in inputs if pins[p] not in memo]
        if pending:
            return None, pending
        return self.encode(self.tree(base, pin), {p: memo[pins[p]] for p in inputs}), []

    def next_state(self, netlist, cell):
        """Literal of a register's next state: D where its clock gates are open, else its state."""
        master, pins = netlist.cells[cell]
        state = self.source(("register", register_key(cell)))
        data = self.net(netlist, pins["D"])
        if base_name(master).startswith("SDFH"):
            select = self.net(netlist, pins["SE"])
            data = self.gate("or", self.gate("and", data, -select), self.gate("and", self.net(netlist, pins["SI"]), select))
        enable = 1
        net = pins.get("CLK")
        while net in netlist.drivers:
            driver, _ = netlist.drivers[net]
            driver_master, driver_pins = netlist.cells[driver]
            base = base_name(driver_master)
            if base in CLOCK_GATES:
                gate_enable = self.gate("or", self.net(netlist, driver_pins["ENA"]), self.net(netlist, driver_pins["SE"]))
                enable = self.gate("and", enable, gate_enable)
                net = driver_pins["CLK"]
            elif base.startswith(("BUF", "INV", "HB")):
                net = driver_pins["A"]
            else:
                break
        return self.gate("or", self.gate("and", enable, data), self.gate("and", -enable, state))

    def miter(self, a, b):
        return self.gate("xor", a, b)

    def solve(self, command, extra, folder, timeout):
        """True with a model where some clause set is satisfiable, False where it is not."""
        path = Path(folder) / "question.cnf"
        clauses = self.clauses + extra
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(command + [str(path), str(path.with_suffix(".proof"))],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, None
        if result.returncode == 20:
            return False, None
        if result.returncode != 10:
            return None, None
        model = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                model.update(int(item) for item in line[2:].split() if item != "0")
        return True, model


def sequential(netlist):
    registers = {}
    gates = {}
    for name, (master, _) in netlist.cells.items():
        base = base_name(master)
        if base in FLOPS:
            registers[register_key(name)] = name
        elif base in CLOCK_GATES:
            gates[name] = name
    return registers, gates


class Patch:
    def __init__(self, golden, layout, golden_sim, layout_sim, cnf_setup, options):
        self.golden = golden
        self.layout = layout
        self.golden_sim = golden_sim
        self.layout_sim = layout_sim
        self.cnf_setup = cnf_setup
        self.options = options
        self.prefix = options.prefix
        self.mask = golden_sim.mask
        self.realized = {}
        self.cells = []
        self.nets = []
        self.rewired = []
        self.count = 0
        self.questions = 0
        self.index = defaultdict(list)
        for net, value in layout_sim.values.items():
            if net.startswith("clknet") or net in ("1'b0", "1'b1"):
                continue
            self.index[value].append(net)
        self.golden_registers, self.golden_gates = sequential(golden)
        self.layout_registers, self.layout_gates = sequential(layout)
        self.places = read_places(options.def_file) if options.def_file else {}
        self.anchor = None
        self.stitched = []

    # Where the layout has a net
    def place_of_net(self, net):
        driver = self.layout.drivers.get(net)
        if driver is None:
            return None
        return self.places.get(driver[0])

    def module_anchor(self, cell):
        """Middle of the layout registers of the module that holds a register of the new netlist."""
        module = register_key(cell).rsplit(".", 1)[0] + "." if "." in cell else ""
        points = [self.places[name] for key, name in self.layout_registers.items()
                  if key.startswith(module) and name in self.places]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def reader_anchor(self, names):
        """Middle of the layout cells that drive the nets which the new cells of these registers read."""
        new_cells = {name: pins for name, _, pins, _ in self.cells}
        drives = {net: name for name, pins in new_cells.items() for pin, net in pins.items()
                  if net and pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN")}
        points = []
        seen = set()
        pending = [new_cells[name]["D"] for name in names]
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in drives:
                if drives[net] in names:
                    continue
                pending.extend(n for p, n in new_cells[drives[net]].items() if n and p not in ("Y",))
                continue
            place = self.place_of_net(net)
            if place:
                points.append(place)
        if not points:
            raise SystemExit(f"the logic of {names[0]} reads no placed cell")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def preferred(self, nets):
        # nearest to the patched logic, then the net of a logic cell before that of a buffer
        def rank(net):
            driver = self.layout.drivers.get(net)
            buffered = driver is not None and base_name(self.layout.cells[driver[0]][0]).startswith(("BUF", "HB"))
            place = self.place_of_net(net)
            distance = 0.0
            if self.anchor and place:
                distance = abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1])
            return (net in self.layout.inputs, round(distance, -3), buffered, net)
        return sorted(nets, key=rank)

    def same(self, golden_net, layout_net, inverted):
        """Whether a layout net equals a net of the new netlist (or its inverse) on every input."""
        cnf = Cnf(*self.cnf_setup, limit=self.options.cone_limit)
        try:
            golden_literal = cnf.net(self.golden, golden_net)
            layout_literal = cnf.net(self.layout, layout_net)
        except ConeTooLarge:
            return False
        if inverted:
            layout_literal = -layout_literal
        self.questions += 1
        result, _ = cnf.solve(self.options.sat, [[cnf.miter(golden_literal, layout_literal)]],
                              self.options.work, self.options.sat_timeout)
        return result is False

    def new_net(self, purpose):
        self.count += 1
        name = f"{self.prefix}_n{self.count}"
        self.nets.append((name, purpose))
        return name

    def new_cell(self, master, pins, purpose, name=None):
        self.count += 1
        name = name or f"{self.prefix}_c{self.count}"
        self.cells.append((name, master, pins, purpose))
        return name

    def is_tie(self, net):
        driver = self.golden.drivers.get(net)
        return driver is not None and base_name(self.golden.cells[driver[0]][0]) in TIES

    def match(self, net, value):
        """A layout net equal to a net of the new netlist, or an inverter on one."""
        if value in (0, self.mask):
            # constant on every pattern: too many layout nets look alike to ask about each
            return None, False
        for inverted, signature in ((False, value), (True, value ^ self.mask)):
            candidates = self.preferred(self.index.get(signature, []))
            for candidate in candidates[:self.options.tries]:
                if self.same(net, candidate, inverted):
                    return candidate, inverted
        return None, False

    def realize(self, net, purpose):
        if net in self.realized:
            return self.realized[net]
        value = self.golden_sim.value(net)
        if net in ("1'b0", "1'b1") or self.is_tie(net):
            tie = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            output = self.new_net(purpose)
            self.new_cell(tie, {"H" if value else "L": output}, purpose)
            self.realized[net] = output
            return output
        candidate, inverted = self.match(net, value)
        if candidate and not inverted:
            self.realized[net] = candidate
            return candidate
        if candidate:
            output = self.new_net(purpose)
            self.new_cell("INVx1_ASAP7_75t_R", {"A": candidate, "Y": output}, purpose)
            self.realized[net] = output
            return output
        if net not in self.golden.drivers:
            raise SystemExit(f"{net} of the new netlist has no driver and no counterpart in the layout")
        cell, pin = self.golden.drivers[net]
        master, pins = self.golden.cells[cell]
        base = base_name(master)
        if base in FLOPS or base in CLOCK_GATES:
            raise SystemExit(f"register output {net} of {cell} has no counterpart in the layout")
        output = self.new_net(purpose)
        self.realized[net] = output
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin in self.golden_sim.functions[base]:
                connections[other_pin] = output if other_net == net else None
            else:
                connections[other_pin] = self.realize(other_net, purpose)
        self.new_cell(rvt(master), connections, purpose)
        return output

    def in_scope(self, key):
        return not self.options.scope or any(key.startswith(prefix) for prefix in self.options.scope)

    def compare(self):
        changed = []
        added = []
        candidates = []
        for key, cell in sorted(self.golden_registers.items(), key=lambda item: natural(item[0])):
            if key not in self.layout_registers:
                added.append(cell)
                continue
            if not self.in_scope(key):
                continue
            golden_next, _ = self.golden_sim.next_state(cell)
            layout_next, _ = self.layout_sim.next_state(self.layout_registers[key])
            if golden_next != layout_next:
                changed.append(cell)
            else:
                candidates.append(cell)
        missing = sorted(set(self.layout_registers) - set(self.golden_registers))
        if missing:
            raise SystemExit(f"registers of the layout that the new netlist lacks: {', '.join(missing[:10])}")

        # Registers that agree on every pattern are proved equal, or found to differ, a module at a time
        self.proved = 0
        for prefix in self.options.scope or [""]:
            group = [cell for cell in candidates if register_key(cell).startswith(prefix)]
            changed += self.prove_unchanged(group)
        gates = sorted(set(self.golden_gates) - set(self.layout_gates))
        return sorted(changed, key=natural), added, gates

    def prove_unchanged(self, cells):
        """The registers of a group whose next state differs on some input; the rest are proved equal."""
        cnf = Cnf(*self.cnf_setup)
        miters = {}
        for cell in cells:
            golden_next = cnf.next_state(self.golden, cell)
            layout_next = cnf.next_state(self.layout, self.layout_registers[register_key(cell)])
            if golden_next != layout_next:
                miters[cell] = cnf.miter(golden_next, layout_next)
        changed = []
        while miters:
            self.questions += 1
            result, model = cnf.solve(self.options.sat, [list(miters.values())], self.options.work,
                                      self.options.sat_timeout)
            if result is None:
                raise SystemExit(f"no answer on whether {len(miters)} registers keep their next state")
            if not result:
                break
            found = [cell for cell, literal in miters.items() if literal in model]
            if not found:
                raise SystemExit("the solver's model sets no difference")
            changed.extend(found)
            for cell in found:
                del miters[cell]
        self.proved += len(cells) - len(changed)
        return changed

    def scan_enable(self, cell):
        """The scan enable net of the nearest layout register of the module."""
        module = register_key(cell).rsplit(".", 1)[0] + "."
        anchor = self.module_anchor(cell)
        best = None
        for key, name in self.layout_registers.items():
            if not key.startswith(module):
                continue
            master, pins = self.layout.cells[name]
            if "SE" not in pins:
                continue
            place = self.places.get(name, (0.0, 0.0))
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if anchor else 0.0
            if best is None or (distance, name) < best[0]:
                best = ((distance, name), pins["SE"])
        return best[1] if best else "scan_en"

    def clock_of(self, golden_clock):
        """The layout's clock net for a new register: a new gate's output, the clock root, or the
        net that clocks a layout register on the same golden clock net."""
        if golden_clock in self.realized:
            return self.realized[golden_clock]
        if golden_clock == "clk":
            return "clk"
        siblings = sorted(key for key, cell in self.golden_registers.items()
                          if self.golden.cells[cell][1].get("CLK") == golden_clock and key in self.layout_registers)
        if not siblings:
            raise SystemExit(f"no layout register shares the clock net {golden_clock} of the new netlist")
        return self.layout.cells[self.layout_registers[siblings[0]]][1]["CLK"]

    def build(self):
        changed, added, gates = self.compare()
        self.changed, self.added, self.added_gates = changed, added, gates

        # New registers and clock gates first, so that their outputs exist for every cone
        outputs = {}
        for cell in added:
            master, pins = self.golden.cells[cell]
            if FLOPS[base_name(master)] != "QN":
                raise SystemExit(f"{cell}: only registers with an inverted output are patched")
            outputs[cell] = self.new_net(f"{register_key(cell)} output")
            self.realized[pins["QN"]] = outputs[cell]
        gate_outputs = {}
        for gate in gates:
            gate_outputs[gate] = self.new_net(f"{gate} gated clock")
            self.realized[self.golden.cells[gate][1]["GCLK"]] = gate_outputs[gate]

        for gate in gates:
            self.anchor = self.module_anchor(gate)
            pins = self.golden.cells[gate][1]
            purpose = f"{gate}: clock gate"
            enable = self.realize(pins["ENA"], purpose)
            self.new_cell(rvt(self.golden.cells[gate][0]),
                          {"ENA": enable, "SE": self.scan_enable(gate), "CLK": "clk", "GCLK": gate_outputs[gate]},
                          purpose, name=gate)
        for cell in added:
            self.anchor = self.module_anchor(cell)
            pins = self.golden.cells[cell][1]
            purpose = f"{register_key(cell)}: new register"
            data = self.realize(pins["D"], purpose)
            clock = self.clock_of(pins["CLK"])
            self.new_cell(SCAN_FLOP, {"D": data, "CLK": clock, "SE": self.scan_enable(cell), "SI": None,
                                      "QN": outputs[cell]}, purpose, name=cell)
        for cell in changed:
            layout_cell = self.layout_registers[register_key(cell)]
            self.anchor = self.places.get(layout_cell) or self.module_anchor(cell)
            pins = self.golden.cells[cell][1]
            data = self.realize(pins["D"], f"{register_key(cell)}: new next state")
            self.rewired.append((layout_cell, "D", self.layout.cells[layout_cell][1]["D"], data))

    def depth(self, net):
        """Logic levels from a register, port or macro to a layout net."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            driver = self.layout.drivers.get(current)
            if driver is None:
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.layout.cells[driver[0]]
            base = base_name(master)
            if base in FLOPS or base in CLOCK_GATES or base in TIES or base not in self.golden_sim.functions:
                self.depths[current] = 0
                stack.pop()
                continue
            inputs = [pins[p] for p in pins if p not in self.golden_sim.functions[base]]
            pending = [n for n in inputs if n not in self.depths]
            if pending:
                stack.extend(pending)
                continue
            self.depths[current] = 1 + max((self.depths[n] for n in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def absorbs(self, master, pin, output):
        """Whether a cell's output is 1 whenever one input is 1, whatever the others."""
        base = base_name(master)
        function = self.golden_sim.function(base, output)
        inputs = [p for p in self.golden_sim.inputs_of(base)]
        values = {p: random.getrandbits(64) for p in inputs}
        values[pin] = (1 << 64) - 1
        return function(values, (1 << 64) - 1) == (1 << 64) - 1

    def fold(self):
        """A new select that ORs into a changed register's old next state moves ahead of the
        old OR gate that drives it, onto that gate's earliest input, so that the late path
        through the gate gains no level."""
        drivers = {}
        for index, (name, master, pins, _) in enumerate(self.cells):
            for pin, net in pins.items():
                if net and pin in self.golden_sim.functions.get(base_name(master), {}):
                    drivers[net] = index
        kept = []
        self.folded = []
        for move in self.rewired:
            cell, pin, old_net, new_net = move
            index = drivers.get(new_net)
            if pin != "D" or index is None:
                kept.append(move)
                continue
            name, master, pins, purpose = self.cells[index]
            select_pins = [p for p, n in pins.items() if n == old_net]
            output = [p for p in pins if p in self.golden_sim.functions[base_name(master)]][0]
            uses = sum(1 for _, _, other, _ in self.cells for n in other.values() if n == old_net)
            if len(select_pins) != 1 or uses != 1 or not self.absorbs(master, select_pins[0], output):
                kept.append(move)
                continue
            net = old_net
            while True:
                driver = self.layout.drivers.get(net)
                if driver is None or len(self.layout.loads.get(net, [])) != 1:
                    driver = None
                    break
                driver_master, driver_pins = self.layout.cells[driver[0]]
                if base_name(driver_master).startswith(("BUF", "HB")):
                    net = driver_pins["A"]
                    continue
                break
            if driver is None:
                kept.append(move)
                continue
            gate, gate_output = driver
            gate_master, gate_pins = self.layout.cells[gate]
            base = base_name(gate_master)
            if base not in self.golden_sim.functions:
                kept.append(move)
                continue
            choices = [p for p in gate_pins if p not in self.golden_sim.functions[base]
                       and self.absorbs(gate_master, p, gate_output)]
            if not choices:
                kept.append(move)
                continue
            earliest = min(choices, key=lambda p: (self.depth(gate_pins[p]), p))
            pins[select_pins[0]] = gate_pins[earliest]
            kept.append((gate, earliest, gate_pins[earliest], new_net))
            self.cells[index] = (name, master, pins, f"{purpose}, ahead of {gate}/{earliest}")
            self.folded.append((cell, gate, earliest))
        self.rewired = kept

    def sweep(self):
        """Layout cells whose every load was a rewired pin, and their own sole drivers."""
        removed = []
        lost = defaultdict(int)
        for _, _, old_net, new_net in self.rewired:
            if old_net != new_net:
                lost[old_net] += 1
        kept = {net for _, _, _, net in self.rewired}
        for _, _, pins, _ in self.cells:
            kept.update(net for net in pins.values() if net)
        pending = list(lost)
        while pending:
            net = pending.pop()
            if net in kept or net in self.layout.outputs or net not in self.layout.drivers:
                continue
            if len(self.layout.loads.get(net, [])) > lost[net]:
                continue
            driver, _ = self.layout.drivers[net]
            if driver in removed:
                continue
            master, pins = self.layout.cells[driver]
            base = base_name(master)
            if base in FLOPS or base in CLOCK_GATES or base not in self.golden_sim.functions:
                continue
            outputs = [p for p in pins if p in self.golden_sim.functions[base]]
            if any(pins[p] != net and self.layout.loads.get(pins[p]) for p in outputs):
                continue
            removed.append(driver)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs:
                    lost[input_net] += 1
                    pending.append(input_net)
        self.removed = removed


def read_chains(path):
    """Scan chains as lists of register instance names, with their header fields."""
    chains = {}
    fields_of = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
            continue
        chain, domain, scan_in, scan_out, position, flop = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), flop))
        fields_of[int(chain)] = (domain, scan_in, scan_out)
    return {chain: [flop for _, flop in sorted(items)] for chain, items in chains.items()}, fields_of


def write_chains(chains, fields_of, path, note):
    lines = [f"# Scan chains, {note}", "chain\tdomain\tscan_in\tscan_out\tposition\tflop"]
    for chain in sorted(chains):
        domain, scan_in, scan_out = fields_of[chain]
        for position, flop in enumerate(chains[chain]):
            lines.append(f"{chain}\t{domain}\t{scan_in}\t{scan_out}\t{position}\t{flop}")
    Path(path).write_text("\n".join(lines) + "\n")


def stitch(patch, chains, fields_of, limit):
    """New registers join the nearest chain of their clock as one segment, after the chain's
    register nearest to the layout cells that their logic reads."""
    groups = defaultdict(list)
    for name, master, pins, _ in patch.cells:
        if master == SCAN_FLOP and pins.get("SI") is None:
            groups[pins["CLK"]].append(name)
    position_of = {flop: (chain, index) for chain, flops in chains.items() for index, flop in enumerate(flops)}
    cells = {name: pins for name, _, pins, _ in patch.cells}
    for clock, flops in sorted(groups.items()):
        flops.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        anchor = patch.reader_anchor(flops)
        best = None
        for flop, (chain, index) in position_of.items():
            if fields_of[chain][0] != "clk" or index == len(chains[chain]) - 1:
                continue
            if len(chains[chain]) + len(flops) > limit or flop not in patch.places:
                continue
            place = patch.places[flop]
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if best is None or (distance, flop) < best[0]:
                best = ((distance, flop), chain, index)
        if best is None:
            raise SystemExit(f"no chain has room for {len(flops)} more registers")
        _, chain, index = best
        successor = chains[chain][index + 1]
        link = patch.layout.cells[successor][1]["SI"]
        for flop in flops:
            cells[flop]["SI"] = link
            link = cells[flop]["QN"]
        patch.rewired.append((successor, "SI", patch.layout.cells[successor][1]["SI"], link))
        chains[chain][index + 1:index + 1] = flops
        position_of = {flop: (c, i) for c, items in chains.items() for i, flop in enumerate(items)}
        patch.stitched.append((flops, chain, chains[chain][index], successor))


def read_places(path):
    """Lower-left corners of the placed instances of a DEF, in its units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (float(match.group(3)), float(match.group(4)))
    if not places:
        raise SystemExit(f"no placed components in {path}")
    return places


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def escape(name):
    return "{" + name + "}"


def write_patch(patch, out, golden_path, layout_path, level):
    lines = [
        f"# Generated by scripts/eco_patch.py for {level}; do not edit.",
        f"# From the layout's netlist {layout_path}",
        f"# and the new RTL's synthesized netlist {golden_path}.",
        f"# New registers {len(patch.added)}, new clock gates {len(patch.added_gates)}, "
        f"changed registers {len(patch.changed)}.",
        f"# Cells added {len(patch.cells)}, cells removed {len(patch.removed)}, pins moved {len(patch.rewired)}.",
        "",
    ]
    joins = defaultdict(list)
    for name, _, pins, _ in patch.cells:
        for pin, net in sorted(pins.items()):
            if net:
                joins[net].append(f"{name}/{pin}")
    for cell, pin, _, new in patch.rewired:
        joins[new].append(f"{cell}/{pin}")
    purposes = []
    by_purpose = defaultdict(list)
    for name, purpose in patch.nets:
        if purpose not in by_purpose:
            purposes.append(purpose)
        by_purpose[purpose].append(("net", name))
    for cell in patch.cells:
        if cell[3] not in by_purpose:
            purposes.append(cell[3])
        by_purpose[cell[3]].append(("cell", cell))
    for purpose in purposes:
        lines.append(f"# {purpose}")
        for kind, item in by_purpose[purpose]:
            if kind == "net":
                lines.append(f"add_net {item} ;# joins {', '.join(joins[item])}")
        for kind, item in by_purpose[purpose]:
            if kind == "cell":
                name, master, pins, _ = item
                connections = " ".join(f"{pin} {escape(net) if net else '{}'}" for pin, net in sorted(pins.items()))
                lines.append(f"add_cell {escape(name)} {master} {{{connections}}}")
        lines.append("")
    registers = set(patch.layout_registers.values())
    moves = [move for move in patch.rewired if move[1] == "D" and move[0] in registers]
    if moves:
        lines.append("# Changed registers take their new next state")
        for cell, pin, old, new in moves:
            lines.append(f"move_pin {escape(cell)} {pin} {escape(new)} ;# was {old}")
        lines.append("")
    folded = [move for move in patch.rewired if move[0] not in registers]
    if folded:
        lines.append("# Registers whose old next state comes from an OR gate take the new select on that")
        lines.append("# gate's earliest input, so that its late inputs gain no level")
        for cell, pin, old, new in folded:
            lines.append(f"move_pin {escape(cell)} {pin} {escape(new)} ;# was {old}")
        lines.append("")
    for flops, chain, before, after in patch.stitched:
        lines.append(f"# Scan chain {chain}: {len(flops)} new registers between {before} and {after}")
        for cell, pin, old, new in patch.rewired:
            if pin == "SI" and cell == after:
                lines.append(f"move_pin {escape(cell)} {pin} {escape(new)} ;# was {old}")
        lines.append("")
    if patch.removed:
        lines.append("# Cells that only fed the replaced inputs")
        for cell in patch.removed:
            lines.append(f"remove_cell {escape(cell)}")
        lines.append("")
    Path(out).write_text("\n".join(lines))


def verilog_net(net, ports):
    if net is None:
        return ""
    if net in ("1'b0", "1'b1") or net in ports:
        return net
    return "\\" + net + " "


def write_netlist(layout, patch, out):
    """The layout's netlist with the patch applied, for the equivalence check."""
    ports = set(layout.inputs) | set(layout.outputs)
    removed = set(patch.removed)
    moved = {(cell, pin): net for cell, pin, _, net in patch.rewired}
    instances = []
    for name, (master, pins) in layout.cells.items():
        if name in removed:
            continue
        pins = {pin: moved.get((name, pin), net) for pin, net in pins.items()}
        instances.append((name, master, pins))
    for name, master, pins, _ in patch.cells:
        instances.append((name, master, pins))
    nets = set()
    for _, _, pins in instances:
        nets.update(net for net in pins.values() if net)
    nets.update(layout.assigns)
    nets.update(layout.assigns.values())
    lines = [f"// Generated by scripts/eco_patch.py: {layout.path} with the patch of {patch.options.level}",
             layout.module_line]
    lines += [f"  {statement};" for statement in layout.port_statements]
    for net in sorted(nets - ports - {"1'b0", "1'b1"}):
        lines.append(f"  wire {verilog_net(net, ports)};")
    for target, source in sorted(layout.assigns.items()):
        lines.append(f"  assign {verilog_net(target, ports)} = {verilog_net(source, ports)};")
    for name, master, pins in instances:
        buses = defaultdict(dict)
        connections = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                connections.append(f".{pin}({verilog_net(net, ports)})")
        for bus, bits in buses.items():
            items = ", ".join(verilog_net(bits[bit], ports) or "1'b0" for bit in sorted(bits, reverse=True))
            connections.append(f".{bus}({{{items}}})")
        lines.append(f"  {master} \\{name}  ({', '.join(connections)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--golden", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the places of its cells")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--sat", required=True, help="solver command for DIMACS files")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--out", required=True, help="patch to write, a Tcl file")
    parser.add_argument("--patched", help="patched netlist to write, a Verilog file")
    parser.add_argument("--chains", required=True, help="the layout's scan chains")
    parser.add_argument("--chains-out", required=True, help="scan chains of the patched layout, to write")
    parser.add_argument("--chain-limit", type=int, default=500)
    parser.add_argument("--level", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--scope", action="append", default=[],
                        help="register name prefix of a module whose RTL changed; default every register")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--tries", type=int, default=4)
    parser.add_argument("--cone-limit", type=int, default=4000,
                        help="nets of both cones at most in one question about a layout net")
    parser.add_argument("--sat-timeout", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=["scan_en=0"],
                        help="input held at a value, as NAME=0 or NAME=1")
    options = parser.parse_args()
    options.sat = options.sat.split()
    Path(options.work).mkdir(parents=True, exist_ok=True)

    random.seed(options.seed)
    functions, inputs = read_functions(options.liberty)
    held = {}
    for item in options.hold:
        name, value = item.split("=")
        held[name] = int(value)

    golden = Netlist(options.golden)
    layout = Netlist(options.layout)
    golden.connect(functions)
    layout.connect(functions)
    sources = {}
    layout_sim = Simulation(layout, functions, sources, options.patterns, held)
    golden_sim = Simulation(golden, functions, sources, options.patterns, held)
    golden_sim.cell_inputs = inputs

    patch = Patch(golden, layout, golden_sim, layout_sim, (functions, held), options)
    patch.build()
    patch.fold()
    patch.sweep()
    chains, fields_of = read_chains(options.chains)
    stitch(patch, chains, fields_of, options.chain_limit)
    write_chains(chains, fields_of, options.chains_out, f"with the registers that the patch of {options.level} adds")
    write_patch(patch, options.out, options.golden, options.layout, options.level)
    if options.patched:
        write_netlist(layout, patch, options.patched)
    print(f"registers proved unchanged {patch.proved}, changed {len(patch.changed)}, new {len(patch.added)}, "
          f"new clock gates {len(patch.added_gates)}; solver questions {patch.questions}")
    for cell in patch.changed:
        print(f"changed: {cell}")
    for flops, chain, before, after in patch.stitched:
        print(f"chain {chain}: {len(flops)} new registers between {before} and {after}")
    print(f"selects moved ahead of an OR input {len(patch.folded)}")
    print(f"cells added {len(patch.cells)}, removed {len(patch.removed)}, pins moved {len(patch.rewired)}")


if __name__ == "__main__":
    sys.exit(main())
