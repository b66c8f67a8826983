#!/usr/bin/env python3
"""Worst sign-off endpoints of each mode, with the slack the placed design gives them."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
OPENROAD = ["openroad", "-exit", "-no_init", "-threads", "4"]
SCRIPT = Path(__file__).with_name("worst_paths.tcl")


class ReportError(Exception):
    pass


def read_signoff(path):
    """Worst slack (ps) and its startpoint for every endpoint, by side."""
    if not path.is_file():
        raise ReportError(f"{path}: no sign-off timing report")
    worst = {"max": {}, "min": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: report is incomplete (no closing 'end' row)")
    for number, line in enumerate(lines, 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[1] not in worst or fields[3] not in ("0", "1") or not fields[5]:
                raise ValueError
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed slack row: {line!r}") from None
        _, side, role, _, _, endpoint, startpoint = fields
        # Recovery, removal and pulse width are left out of the lists.
        if not role.endswith("setup" if side == "max" else "hold"):
            continue
        known = worst[side].get(endpoint)
        if known is None or slack < known[0]:
            worst[side][endpoint] = (slack, startpoint)
    return worst


def worst_endpoints(slacks, count):
    ranked = sorted(slacks.items(), key=lambda item: (item[1][0], item[0]))
    if len(ranked) < count:
        raise ReportError(f"only {len(ranked)} endpoints where {count} were asked for")
    return ranked[:count]


def placed_slacks(def_file, sdc_file, corner, endpoints, work):
    """Slack (ps) of each endpoint on the placed design, from one tool session."""
    stem = f"{sdc_file.stem}_{corner}"
    listing = work / f"{stem}_endpoints.txt"
    listing.write_text("".join(f"{name}\n" for name in endpoints))
    log = work / f"{stem}.log"
    environment = dict(os.environ, DEF_FILE=str(def_file), SDC_FILE=str(sdc_file), CORNER=corner,
                       ENDPOINTS=str(listing))
    with log.open("w") as output:
        status = subprocess.run(OPENROAD + [str(SCRIPT)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")] or text.splitlines()[-5:]
        raise ReportError(f"timing of the placed design failed at {corner} ({log}):\n" + "\n".join(errors))

    slacks = {}
    for line in text.splitlines():
        if not line.startswith("endpoint\t"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            slack = float(fields[2])
        except ValueError:
            raise ReportError(f"{log}: unparsed line: {line!r}") from None
        if not math.isfinite(slack) or abs(slack) > 1e6:
            raise ReportError(f"{fields[1]} is unconstrained in the placed design at {corner}")
        slacks[fields[1]] = slack
    missing = [name for name in endpoints if name not in slacks]
    if missing:
        raise ReportError(f"{log}: no placed slack for {', '.join(missing)}")
    return slacks


# Register groups
LANE_NAMES = {
    "u_position_dot": "position dot",
    "u_offset_dot": "offset dot",
    "u_table_even.u_macro": "even table macro",
    "u_table_odd.u_macro": "odd table macro",
}
OUTPUT_NAMES = {
    "g_multiplier.booth": "gain multiplier",
    "g_entry.data": "FIFO",
    "g_tag.value": "tag queue",
    "out_beat": "O6 register",
    "spare_beat": "O6 spare",
}
BLOCK_NAMES = {
    "u_csr": "CSR",
    "u_apb_if": "APB",
    "u_edge_in": "record input",
    "u_sequencer": "sequencer",
}
SYNCHRONIZERS = {"u_req_sync": "request synchronizer", "u_ack_sync": "acknowledge synchronizer"}
RESET_SYNCHRONIZERS = {
    "core": "core reset synchronizer",
    "apb": "APB reset synchronizer",
    "apb_core": "APB reset synchronizer in core",
}


def words(name):
    """g1_x_digits -> G1 x digits; u_offset_dot.sum -> offset dot sum"""
    parts = []
    for part in name.split("."):
        part = re.sub(r"^[ug]_", "", part)
        part = re.sub(r"^([a-z])(\d)_", lambda match: match.group(1).upper() + match.group(2) + " ", part)
        parts.append(part.replace("_", " "))
    return " ".join(parts)


def owner_group(instance):
    name = re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+$", "", instance))
    block, _, rest = name.partition(".")
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", instance)
    if lane:
        rest = rest.partition(".")[2]
        for prefix, label in LANE_NAMES.items():
            if rest == prefix or rest.startswith(prefix + "."):
                rest = label + rest[len(prefix):]
        return f"lane {lane.group(1)} {words(rest)}"
    if block == "u_out_stage":
        return "output " + OUTPUT_NAMES.get(rest, words(rest))
    reset = re.match(r"u_rst_sync_(\w+)$", block)
    if reset:
        return RESET_SYNCHRONIZERS.get(reset.group(1), "reset synchronizer")
    edge_buffer = re.match(r"u_edge_buf_(\d+)$", block)
    if edge_buffer:
        return f"edge buffer {edge_buffer.group(1)} macro"
    if block in BLOCK_NAMES:
        synchronizer = rest.partition(".")[0]
        return f"{BLOCK_NAMES[block]} {SYNCHRONIZERS.get(synchronizer) or words(rest)}"
    if re.fullmatch(r"_\d+_", name):
        return "logic"
    return words(name)


def register_group(endpoint):
    if "/" not in endpoint:
        return "port " + re.sub(r"\[\d+\]$", "", endpoint)
    instance, pin = endpoint.rsplit("/", 1)
    owner = owner_group(instance)
    if pin == "SI":
        return f"scan shift ({owner})"
    return owner


# Tables
HEADER = ["Endpoint", "Register group", "Startpoint (routed)", "Routed (ps)", "Placed (ps)", "Difference (ps)"]


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 34 18 30 6 6 6", ""]
    for row in [HEADER] + rows:
        cells = row if row is HEADER else [f"``{row[0]}``", row[1], f"``{row[2]}``", *row[3:]]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--level", required=True, help="sign-off level, whose constraints are LEVEL_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables and the runs")
    arguments = parser.parse_args()

    try:
        if "PLATFORM_DIR" not in os.environ:
            raise ReportError("PLATFORM_DIR is not set")
        if not arguments.def_file.is_file():
            raise ReportError(f"{arguments.def_file}: no placed DEF")

        # Sign-off's worst endpoints, all read before any tool runs
        chosen = {}
        for mode in arguments.modes:
            for check, corner, side in CHECKS:
                slacks = read_signoff(arguments.signoff / mode / corner / "sta.tsv")[side]
                chosen[mode, check] = worst_endpoints(slacks, arguments.count)

        work = arguments.out / "worst_paths"
        work.mkdir(parents=True, exist_ok=True)
        sections = []
        records = ["\t".join(["mode", "check", "corner", "endpoint", "group", "startpoint", "routed_ps",
                              "placed_ps", "difference_ps"])]
        for mode in arguments.modes:
            sdc_file = (arguments.constraints / f"{arguments.level}_{mode}.sdc").resolve()
            if not sdc_file.is_file():
                raise ReportError(f"{sdc_file}: no constraints for mode {mode}")
            sections.append(f"{mode.capitalize()} mode\n{'=' * (len(mode) + 5)}\n")
            for check, corner, _ in CHECKS:
                ends = chosen[mode, check]
                placed = placed_slacks(arguments.def_file.resolve(), sdc_file, corner,
                                       [name for name, _ in ends], work.resolve())
                rows = []
                for name, (routed, startpoint) in ends:
                    difference = routed - placed[name]
                    row = [name, register_group(name), startpoint, f"{routed:.1f}", f"{placed[name]:.1f}",
                           f"{difference:+.1f}"]
                    rows.append(row)
                    records.append("\t".join([mode, check, corner] + row))
                title = f"{mode} mode, {arguments.count} worst {check} endpoints at {corner}"
                sections.append(list_table(title, rows))
    except ReportError as error:
        print(f"WORST PATHS FAIL: {error}", file=sys.stderr)
        return 1

    report = arguments.out / "worst_paths.rst"
    report.write_text("\n".join(sections))
    (arguments.out / "worst_paths.tsv").write_text("\n".join(records) + "\n")
    print(report.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
