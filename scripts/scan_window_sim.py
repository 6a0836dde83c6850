#!/usr/bin/env python3
"""Scan enable in operation: the testbench's scan_window run on the RTL, with a checker in every SRAM clock gate."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from gatesim import cell_models, prepare_work, sram_models

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tb" / "scan" / "sram_gate_check.sv"
SUMMARY = re.compile(r"^sram gate (\S+): (\d+) scan cycles with the enable high, (\d+) clock pulses$", re.M)
# The moment store is the group that must be busy in the window.
BUSY_GROUP = ".u_moment."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/scan_window")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL (a modified copy)")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources after the RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", help="simulator command; default: $SCAN_WINDOW_RUN")
    args = parser.parse_args()

    command = args.simulator or os.environ.get("SCAN_WINDOW_RUN")
    if not command:
        print("scan window: FAIL, no simulator command (give --simulator or set SCAN_WINDOW_RUN)")
        return 2
    design = json.loads((ROOT / args.design).read_text())
    work = prepare_work(ROOT / args.work)

    # file list
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name if (Path(args.rtl) / path.name).exists() else path
               for path in rtl]
    udp, cells = cell_models()
    lines = ["+define+FUNCTIONAL", str(udp), f"-v {cells}"]
    lines += [f"-v {model}" for model in sram_models(design["macros"])]
    lines += [str(path) for path in rtl]
    lines += [str(Path(extra).resolve()) for extra in args.extra]
    lines += [str(ROOT / name) for name in design["bench"]["files"]]
    lines.append(str(CHECKER))
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    # run
    period = design["clocks"][0]["period_ns"]
    run = shlex.split(command) + ["-f", str(files), "+test=scan_window", f"+seed={args.seed}", f"+period_ns={period}"]
    log = work / "sim.log"
    print(f"simulating: {shlex.join(run)}", flush=True)
    with log.open("w") as output:
        status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()

    # verdict
    gates = SUMMARY.findall(text)
    for path, requests, pulses in gates:
        print(f"{path:<60} enable in {requests:>4} scan cycles, {pulses} clock pulses")
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    problems += [line for line in text.splitlines() if "SRAM GATE FAIL" in line or "BENCH FAIL" in line][:5]
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("no BENCH PASS line")
    busy = [gate for gate in gates if BUSY_GROUP in gate[0]]
    if not busy:
        problems.append("no checker reported from the moment store's gates")
    problems += [f"{path}: enable never high in the scan window" for path, requests, _ in busy if int(requests) == 0]
    problems += [f"{path}: {pulses} clock pulses" for path, _, pulses in gates if int(pulses) != 0]
    for problem in problems:
        print(f"  {problem}")
    print(f"scan window: {'FAIL' if problems else 'pass'}, {len(gates)} SRAM gates checked, log {log}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
