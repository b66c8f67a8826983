#!/usr/bin/env python3
"""Four-state reset simulation: no control output or memory BIST status may be unknown once both resets are released."""

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_xsim.sv"
CORE_OUTPUTS = ("edge_tready", "pix_tvalid", "pix_tlast")
APB_OUTPUTS = ("apb_pready", "apb_pslverr")


def file_list(design, out, design_file):
    """Writes the simulator's file list for the RTL ("rtl") or for a netlist."""
    out.mkdir(parents=True, exist_ok=True)
    kit_files, _ = cell_models.kit_cells()
    lines = [f"-v {path}" for path in kit_files]
    if design == "rtl":
        sources = json.loads(Path(design_file).read_text())["files"]
        lines += [str(Path(path).resolve()) for path in cell_models.MACRO_MODELS.values()]
        lines += [str(Path(path).resolve()) for path in sources]
    else:
        _, own_models = cell_models.write_models(design, out)
        lines += [str(Path(path).resolve()) for path in own_models]
        lines.append(str(Path(design).resolve()))
    lines += [str(BENCH), "--top reset_xsim_tb"]
    files = out / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def check(design, log):
    samples = {"CORE": [], "APB": []}
    accesses = []
    data = []
    released = None
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:1] in (["CORE"], ["APB"]):
            samples[fields[0]].append((int(fields[1]), fields[2]))
        elif fields[:1] == ["RELEASED"]:
            released = int(fields[1])
        elif fields[:1] in (["READ"], ["WRITE"]):
            accesses.append(" ".join(fields))
        elif fields[:1] == ["DATA"]:
            data.append(fields[1])
        elif line.strip() == "RESET XSIM DONE":
            done = True
    if released is None or not done or not samples["CORE"] or not samples["APB"]:
        print(f"{design}: {log} holds no complete run")
        return 1

    failures = 0
    for group, names in (("CORE", CORE_OUTPUTS), ("APB", APB_OUTPUTS)):
        for index, name in enumerate(names):
            unknown = [time for time, bits in samples[group] if bits[index] not in "01"]
            values = "".join(sorted({bits[index] for _, bits in samples[group]}))
            edges = len(samples[group])
            state = f"unknown at {len(unknown)} of {edges} edges, first at {unknown[0]} ps" if unknown else "known"
            print(f"{design}: {name:<12} {state} (values seen: {values})")
            failures += bool(unknown)
    for access, read_data in zip(accesses, data):
        print(f"{design}: {access}, read data {read_data}")
    if len(accesses) != 3 or len(data) != 3 or any("x" in access.lower() for access in accesses):
        print(f"{design}: the accesses after reset did not end with a known response")
        failures += 1
    # The memory BIST's status (an error and zero data on engines without one)
    elif any(ch in "xXzZ" for ch in data[1]):
        print(f"{design}: MBIST_STATUS reads {data[1]} after reset")
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="rtl, or a gate-level netlist")
    parser.add_argument("--simulator", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--out", required=True, help="folder for the file lists and logs")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    args = parser.parse_args()

    failed = []
    for index, design in enumerate(args.designs):
        out = Path(args.out) / (design if design == "rtl" else f"netlist{index}")
        files = file_list(design, out, args.design)
        log = out / "simulation.log"
        with open(log, "w") as output:
            command = shlex.split(args.simulator) + ["-f", str(files)]
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
        if status != 0:
            print("\n".join(log.read_text().splitlines()[-20:]))
            print(f"{design}: the simulator stopped with status {status} (see {log})")
            failed.append(design)
        elif check(design, log):
            failed.append(design)

    if failed:
        print(f"RESET XSIM FAIL: {', '.join(failed)}")
        return 1
    print(f"RESET XSIM PASS: {', '.join(args.designs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
