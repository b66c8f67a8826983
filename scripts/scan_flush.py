#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist, checked against the chain list."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from check_floorplan import SPARE_HEADER, SPARE_REASON, read_spares  # noqa: E402
from hold_buffers import OUTPUT_PINS, read_netlist  # noqa: E402

CODE_BITS = 9
CODE_STRIDE = 97
CHAIN_LIMIT = 500
CLOCK_PORTS = ("clk", "pclk")


def read_spare_table(path):
    """Free spare cells by name, as read_spares gives them, and the used ones.

    A table without the state column lists free cells only.
    """
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1] not in (SPARE_HEADER, SPARE_HEADER + "\tstate"):
        raise ValueError(f"{path}: expected the header {SPARE_HEADER!r}, with or without a state column")
    if lines[0][1] == SPARE_HEADER:
        return read_spares(path), {}
    free = {}
    used = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if (len(fields) != 7 or not all(fields) or fields[0] in free or fields[0] in used
                or fields[6] not in ("used", "free")):
            raise ValueError(f"{path}:{number}: expected name, master, island, x, y, tie net and used or free")
        name, master, island, x, y, tie_net, state = fields
        try:
            row = (master, island, float(x), float(y), tie_net)
        except ValueError:
            raise ValueError(f"{path}:{number}: x and y must be numbers") from None
        (used if state == "used" else free)[name] = row
    if not free and not used:
        raise ValueError(f"{path}: no spare cells listed")
    return free, used


def read_chains(path):
    """Flops of each chain in shift order, and each chain's clock domain."""
    chains = {}
    domains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"{path}:{number}: cannot parse: {line!r}")
        chain, domain, _scan_in, _scan_out, position, flop = fields
        if domains.setdefault(int(chain), domain) != domain:
            raise SystemExit(f"{path}:{number}: chain {chain} is listed in domains {domains[int(chain)]} and {domain}")
        chains.setdefault(int(chain), []).append((int(position), flop))
    ordered = []
    for index in range(len(chains)):
        if index not in chains:
            raise SystemExit(f"{path}: chain {index} missing")
        flops = [flop for _, flop in sorted(chains[index])]
        if [position for position, _ in sorted(chains[index])] != list(range(len(flops))):
            raise SystemExit(f"{path}: chain {index} has gaps in its positions")
        ordered.append(flops)
    return ordered, [domains[index] for index in range(len(ordered))]


# Clock domains
# Each flop's clock pin is traced back through buffers, inverters and clock
# gates to a port. The flush bench drives both clock ports from one clock,
# so a chain that mixes them shifts in simulation and fails on the tester.
def clock_ports(netlist):
    """Port that clocks each flop of the netlist, or the reason its trace stops."""
    instances, _ = read_netlist(netlist)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?([^;]*);", Path(netlist).read_text(), re.M):
        inputs.update(name.strip().lstrip("\\") for name in declaration.split(","))
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("TIE"):
                drivers[net] = (name, master, pin)

    def trace(net):
        for _ in range(100):
            if net.lstrip("\\") in inputs:
                return net.lstrip("\\")
            if net not in drivers:
                return f"undriven net {net}"
            name, master, pin = drivers[net]
            if master.startswith("ICGx") and pin == "GCLK":
                net = instances[name][1].get("CLK", "")
            elif re.match(r"(BUF|INV|CKINV)", master):
                net = instances[name][1].get("A", "")
            else:
                return f"{name}/{pin} ({master})"
        return "no port in 100 cells"

    return {name: trace(pins["CLK"]) if "CLK" in pins else "no connected clock pin"
            for name, (master, pins) in instances.items() if master.startswith(("SDF", "DFF"))}


def check_domains(netlist, chains, domains):
    """FAIL lines for chains whose flops come from another clock, or that are too long."""
    ports = clock_ports(netlist)
    failures = []
    for chain, (flops, domain) in enumerate(zip(chains, domains)):
        if domain not in CLOCK_PORTS:
            failures.append(f"FAIL chain {chain}: domain {domain} is no clock port")
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"FAIL chain {chain}: {len(flops)} flops, more than {CHAIN_LIMIT}")
        strays = [(position, flop, ports.get(flop, "not a flop of the netlist"))
                  for position, flop in enumerate(flops) if ports.get(flop) != domain]
        for position, flop, source in strays[:8]:
            failures.append(f"FAIL chain {chain} position {position} ({flop}): "
                            f"clocked from {source} in a {domain} chain")
        if len(strays) > 8:
            failures.append(f"FAIL chain {chain}: {len(strays) - 8} more flops outside domain {domain}")
    return failures


# Stimulus
# Nine loads give every position of a chain its own 9-bit code, read back
# from the flops by name, so a wrong order or a missing flop shows as a
# wrong code. Then a 0011 pattern and a walking one, offset by chain, show
# the length and inversion of each chain at its scan output.
def stimulus(chains):
    count = len(chains)
    depth = max(len(flops) for flops in chains)
    if depth > 1 << CODE_BITS:
        raise SystemExit(f"a chain of {depth} flops is longer than the position codes reach")
    rows = []
    snapshots = []
    for bit in range(CODE_BITS):
        for step in range(depth):
            position = depth - 1 - step
            row = []
            for chain in range(count):
                code = (position + CODE_STRIDE * chain) % (1 << CODE_BITS)
                # QN of position p holds the input bit inverted p + 1 times
                row.append(((code >> bit) & 1) ^ ((position + 1) & 1))
            rows.append(row)
        snapshots.append(len(rows) - 1)
    for step in range(depth):
        rows.append([1 if (step + chain) % 4 >= 2 else 0 for chain in range(count)])
    for step in range(2 * depth + 16):
        rows.append([1 if step == chain else 0 for chain in range(count)])
    return rows, snapshots


def expected_state(rows, cycle, chain, position):
    """QN of a chain position after the clock edge of a cycle, or None if still unknown."""
    if cycle - position < 0:
        return None
    return rows[cycle - position][chain] ^ ((position + 1) & 1)


def bench(netlist, chains, out, spares=None, used=None):
    spares = spares or {}
    used = used or {}
    out.mkdir(parents=True, exist_ok=True)
    instances = {name: cell for cell, name in cell_models.netlist_instances(netlist)}
    listed = {flop for flops in chains for flop in flops}
    missing = sorted(flop for flop in listed if flop not in instances)
    if missing:
        raise SystemExit(f"{len(missing)} listed flops are not in {netlist}, first {missing[0]}")
    unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if spares or used:
        absent = sorted(name for name in {**spares, **used} if name not in instances)
        if absent:
            raise SystemExit(f"{len(absent)} spare cells of the table are not in {netlist}, first {absent[0]}")
        chained = sorted(name for name in listed if name in spares)
        if chained:
            raise SystemExit(f"{len(chained)} free spare cells are on the chains, first {chained[0]}")
        unlisted = [name for name in unlisted if name not in spares]
        idle = [name for name in unlisted if name in used]
        if idle:
            raise SystemExit(f"{len(idle)} used spare flops of {netlist} are in no chain, first {idle[0]}")
        if unlisted:
            raise SystemExit(f"{len(unlisted)} scan flops of {netlist} are in no chain and not in the spare-cell "
                             f"table, first {unlisted[0]}")
    if unlisted:
        raise SystemExit(f"{len(unlisted)} scan flops of {netlist} are in no chain, first {unlisted[0]}")

    rows, snapshots = stimulus(chains)
    (out / "stimulus.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))

    count = len(chains)
    lines = [
        "// Generated by scripts/scan_flush.py from the chain list",
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "",
        "  logic clk = 0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] rows [{len(rows)}];",
        "",
        "  halfbeak dut (",
        "    .clk(clk), .pclk(clk), .rst_n(1'b1), .presetn(1'b1),",
        "    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .edge_tdata('0), .edge_tvalid(1'b0), .edge_tlast(1'b0), .edge_tuser(1'b0), .edge_tready(),",
        "    .pix_tdata(), .pix_tvalid(), .pix_tlast(), .pix_tready(1'b0),",
        "    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),",
        "    .apb_prdata(), .apb_pready(), .apb_pslverr()",
        "  );",
        "",
        "  // Both clocks of the shift mode, 5 ns",
        "  initial begin",
        f"    $readmemb(\"{(out / 'stimulus.txt').resolve()}\", rows);",
        f"    for (int cycle = 0; cycle < {len(rows)}; cycle++) begin",
        "      scan_in = rows[cycle];",
        "      #2.5 clk = 1;",
        "      #2.5 clk = 0;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
    ]
    for snapshot in snapshots:
        lines.append(f"      if (cycle == {snapshot}) begin")
        for index, flops in enumerate(chains):
            bits = ", ".join(f"dut.\\{flop} .QN" for flop in flops)
            lines.append(f"        $display(\"STATE {snapshot} {index} %b\", {{{bits}}});")
        lines.append("      end")
    lines += [
        "    end",
        "    $display(\"SCAN FLUSH DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_flush_tb.sv").write_text("\n".join(lines))

    kit_files, own_models = cell_models.write_models(netlist, out)
    file_list = [f"-v {path}" for path in kit_files]
    file_list += [str(Path(path).resolve()) for path in own_models]
    file_list += [str(Path(netlist).resolve()), str((out / "scan_flush_tb.sv").resolve()), "--top scan_flush_tb"]
    (out / "files.f").write_text("\n".join(file_list) + "\n")
    return rows, snapshots


# Checking
def measured_length(rows, outputs, chain, longest):
    """Chain length that explains the scan output stream, or None.

    Lengths up to twice the longest chain are tried, as the walking one
    then still reaches the output before the run ends.
    """
    for length in range(1, 2 * longest + 1):
        if all(
            bits[chain] == str(rows[cycle - length + 1][chain] ^ (length & 1))
            for cycle, bits in outputs.items()
            if cycle - length + 1 >= 0
        ):
            return length
    return None


def check(chains, rows, snapshots, log):
    count = len(chains)

    outputs = {}
    states = {}
    finished = False
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"]:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["STATE"]:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
        elif line.strip() == "SCAN FLUSH DONE":
            finished = True
    if not finished or len(outputs) != len(rows) or len(states) != len(snapshots) * count:
        raise SystemExit(f"{log}: simulation incomplete ({len(outputs)} of {len(rows)} cycles)")
    for (snapshot, chain), bits in states.items():
        if len(bits) != len(chains[chain]):
            raise SystemExit(f"{log}: chain {chain} state has {len(bits)} bits, expected {len(chains[chain])}")

    failures = 0
    print(f"{'chain':>5} {'listed':>7} {'measured':>9} {'output errors':>14} {'order errors':>13}")
    for chain, flops in enumerate(chains):
        length = len(flops)
        output_errors = 0
        for cycle, bits in outputs.items():
            if len(bits) != count:
                raise SystemExit(f"{log}: cycle {cycle}: {len(bits)} scan outputs, expected {count}")
            expected = expected_state(rows, cycle, chain, length - 1)
            if expected is not None and bits[chain] != str(expected):
                output_errors += 1

        # The nine snapshot bits of a position name the position whose code it holds
        misplaced = []
        for position in range(length):
            code = 0
            for bit, snapshot in enumerate(snapshots):
                value = states[(snapshot, chain)][position]
                if value not in "01":
                    code = None
                    break
                code |= int(value) << bit
            if code is None:
                misplaced.append((position, "unknown"))
            elif code != (CODE_STRIDE * chain + position) % (1 << CODE_BITS):
                misplaced.append((position, (code - CODE_STRIDE * chain) % (1 << CODE_BITS)))

        measured = measured_length(rows, outputs, chain, max(len(flops) for flops in chains))
        print(f"{chain:>5} {length:>7} {measured if measured else 'none':>9} {output_errors:>14} {len(misplaced):>13}")
        if output_errors or misplaced:
            failures += 1
            for position, holds in misplaced[:8]:
                print(f"FAIL chain {chain} position {position} ({flops[position]}) holds the bit of position {holds}")
            if output_errors:
                print(f"FAIL chain {chain}: scan_out[{chain}] differs from a chain of {length} inverting stages")

    total = sum(len(flops) for flops in chains)
    if failures:
        print(f"SCAN FLUSH FAIL: {failures} of {count} chains")
        return 1
    print(f"SCAN FLUSH PASS: {count} chains, {total} flops, {len(rows)} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch step")
    parser.add_argument("--simulator", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    parser.add_argument("--spares", help="spare-cell table, whose free flops stay off the chains")
    args = parser.parse_args()

    chains, domains = read_chains(args.chains)
    spares = {}
    used = {}
    if args.spares:
        try:
            spares, used = read_spare_table(args.spares)
        except (OSError, ValueError) as error:
            raise SystemExit(f"spare-cell table: {error}")
    out = Path(args.out)
    rows, snapshots = bench(args.netlist, chains, out, spares, used)
    print(f"Scan flush of {args.netlist}: {len(chains)} chains from {args.chains}, {len(rows)} shift cycles")
    if spares or used:
        cells = cell_models.netlist_instances(args.netlist)
        free_flops = [name for cell, name in cells if name in spares and cell.startswith("SDF")]
        used_flops = [name for cell, name in cells if name in used and cell.startswith("SDF")]
        print(f"Spare cells: {len(free_flops)} free flops left out of the chains ({SPARE_REASON})"
              + (f", {len(used_flops)} used on them" if used_flops else ""))

    domain_failures = check_domains(args.netlist, chains, domains)
    for failure in domain_failures:
        print(failure)
    if not domain_failures:
        print(f"Scan chain domains: every flop of the {len(chains)} chains is clocked from its chain's port, "
              f"longest {max(len(flops) for flops in chains)} flops (limit {CHAIN_LIMIT})")

    log = out / "simulation.log"
    with open(log, "w") as output:
        command = shlex.split(args.simulator) + ["-f", str(out / "files.f")]
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        print(f"SCAN FLUSH FAIL: the simulator stopped with status {status} (see {log})")
        return 1
    status = check(chains, rows, snapshots, log)
    if domain_failures:
        print(f"SCAN CHAINS FAIL: {len(domain_failures)} chain faults of clock domain or length")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
