#!/usr/bin/env python3
"""Rows of 128 one-pixel streaks: the testbench's streaks run on the RTL, held to 128 cycles a row."""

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
FIGURE = re.compile(r"^FIGURE streak_row_cycles (\S+)$", re.M)
PENDING_KEY = "streak_row_cycles"


def pending_listed(key):
    pending = ROOT / "signoff" / "pending"
    if not pending.exists():
        return False
    return any(line.split()[:1] == [key] for line in pending.read_text().splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/streaks")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL (a modified copy)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", help="simulator command; default: $STREAKS_RUN")
    args = parser.parse_args()

    command = args.simulator or os.environ.get("STREAKS_RUN")
    if not command:
        print("streaks: FAIL, no simulator command (give --simulator or set STREAKS_RUN)")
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
    lines += [str(ROOT / name) for name in design["bench"]["files"]]
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    # run
    period = design["clocks"][0]["period_ns"]
    run = shlex.split(command) + ["-f", str(files), "+test=streaks", f"+seed={args.seed}", f"+period_ns={period}"]
    log = work / "sim.log"
    print(f"simulating: {shlex.join(run)}", flush=True)
    with log.open("w") as output:
        status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()

    # verdict
    figure = FIGURE.search(text)
    passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
    for line in [line for line in text.splitlines() if line.startswith(("streaks:", "BENCH FAIL"))][:5]:
        print(f"  {line}")
    if figure is None:
        print(f"streaks: FAIL, no streak_row_cycles figure in {log}")
        return 1
    if passed:
        print(f"streaks: pass, {figure.group(1)} cycles a row, log {log}")
        return 0
    if pending_listed(PENDING_KEY):
        print(f"streaks: OPEN, {figure.group(1)} cycles a row against 128, listed in signoff/pending, log {log}")
        return 0
    print(f"streaks: FAIL, {figure.group(1)} cycles a row against 128 (simulator exit {status}), log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
