#!/usr/bin/env python3
"""Testbench runs of fixed RTL defects, each of which must end in BENCH PASS."""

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

# bench tests, one for each defect
TESTS = [
    "row_turns",
    "frame_end_pending",
    "unlabeled_last",
    "reset_read",
]


def verdict(test, log, status):
    """pass, fail or broken, and the lines that tell why.

    A run that fails must have started the bench and reached a BENCH line with a nonzero exit;
    one that never reached a BENCH line, or left no log or exit status, is broken.
    """
    if not log.exists() or not status.exists():
        return "broken", ["no log or exit status"]
    text = log.read_text()
    try:
        code = int(status.read_text().split()[0])
    except (IndexError, ValueError):
        return "broken", ["unreadable exit status"]
    started = re.search(rf"^dwa_tb: test {test},", text, re.M) is not None
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    if not started or not (passed or failures):
        return "broken", [f"exit {code}, no BENCH line"]
    if code == 0 and passed and not failures:
        return "pass", ["BENCH PASS"]
    return "fail", [f"exit {code}"] + failures[:2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/defect_runs")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", help="simulator command; default: $DEFECT_RUN")
    parser.add_argument("--only", nargs="+", choices=TESTS, help="bench tests to run")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: every run must fail, as on the RTL before the fixes")
    args = parser.parse_args()
    tests = args.only or TESTS

    command = args.simulator or os.environ.get("DEFECT_RUN")
    if not command:
        print("defect runs: FAIL, no simulator command (give --simulator or set DEFECT_RUN)")
        return 2
    design = json.loads((ROOT / args.design).read_text())
    work = prepare_work(ROOT / args.work)

    # file list
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        folder = Path(args.rtl).resolve()
        if not folder.is_dir():
            print(f"defect runs: FAIL, no RTL folder {folder}")
            return 2
        rtl = [folder / path.name if (folder / path.name).exists() else path for path in rtl]
    udp, cells = cell_models()
    lines = ["+define+FUNCTIONAL", str(udp), f"-v {cells}"]
    lines += [f"-v {model}" for model in sram_models(design["macros"])]
    lines += [str(path) for path in rtl]
    lines += [str(ROOT / name) for name in design["bench"]["files"]]
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    # one run a test
    period = design["clocks"][0]["period_ns"]
    for test in tests:
        run = shlex.split(command) + ["-f", str(files), f"+test={test}", f"+seed={args.seed}",
                                      f"+period_ns={period}"]
        log = work / f"{test}.log"
        print(f"simulating: {shlex.join(run)}", flush=True)
        with log.open("w") as output:
            status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
        (work / f"{test}.status").write_text(f"{status}\n")

    # verdict
    wrong = []
    for test in tests:
        result, why = verdict(test, work / f"{test}.log", work / f"{test}.status")
        print(f"{test:20} {result:6}  {' | '.join(why)}")
        if result != args.expect:
            wrong.append(test)
    if args.expect == "pass":
        outcome = "PASS" if not wrong else f"FAIL, {len(wrong)} of {len(tests)} runs did not pass: {' '.join(wrong)}"
    else:
        outcome = ("PASS, every run fails on this RTL" if not wrong
                   else f"FAIL, {len(wrong)} of {len(tests)} runs did not fail on this RTL: {' '.join(wrong)}")
    print(f"defect runs: {outcome}, logs in {work}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
