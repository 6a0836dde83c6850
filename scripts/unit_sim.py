#!/usr/bin/env python3
"""Unit testbenches of the run builder and the labeler, each on a few seeds."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# unit, its testbench top and the plusargs of each run
UNITS = {
    "run_builder": ("dwa_run_builder_tb", [["+seed=1"], ["+seed=2"], ["+seed=3"]]),
    "labeler": ("dwa_labeler_tb", [["+seed=1"], ["+seed=2", "+gap=20"], ["+seed=3", "+gap=40"]]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/units")
    parser.add_argument("--simulator", help="simulator command; default: $UNITS_RUN")
    parser.add_argument("--only", nargs="+", choices=sorted(UNITS))
    args = parser.parse_args()
    command = args.simulator or os.environ.get("UNITS_RUN")
    if not command:
        print("units: FAIL, no simulator command (give --simulator or set UNITS_RUN)")
        return 2
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    for unit in args.only or list(UNITS):
        top, runs = UNITS[unit]
        for plusargs in runs:
            name = unit + "".join(arg.replace("+", "_").replace("=", "") for arg in plusargs)
            run = shlex.split(command) + ["-f", f"tb/units/{unit}/files.f", "--top", top] + plusargs
            log = work / f"{name}.log"
            with log.open("w") as output:
                status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
            lines = log.read_text().splitlines()
            passed = status == 0 and "UNIT PASS" in lines
            summary = [line for line in lines if line.startswith(("UNIT", "FAIL"))][:3]
            print(f"{name:34} {'pass' if passed else 'FAIL'}  exit {status}  {' | '.join(summary)}")
            if not passed:
                failed.append(name)
    if failed:
        print(f"units: FAIL, {len(failed)} runs failed: {' '.join(failed)}")
        return 1
    print("units: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
