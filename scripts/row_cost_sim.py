#!/usr/bin/env python3
"""Row cost cases of the testbench on the RTL, each held to max(128, runs) cycles a row."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from gatesim import cell_models, prepare_work, sram_models

ROOT = Path(__file__).resolve().parent.parent
FIGURE = re.compile(r"^FIGURE row_cost (\S+) rows (\d+) runs (\S+) cycles (\S+)$", re.M)

# bench test and the windows it measures
TESTS = {
    "rowcost_phase": [f"phase_{phase:02d}" for phase in range(16)],
    "rowcost_edges": ["edges"],
    "rowcost_stray": ["stray"],
    "rowcost_bar": ["bar"],
    "rowcost_bar_streaks": ["bar_streaks"],
    "rowcost_closures": ["closures"],
    "rowcost_frame_end": ["frame_end_row", "frame_end_window"],
    "frame_turn": [],
    "rowcost_bunched": ["bunched_128", "bunched_160", "bunched_256"],
    "rowcost_dots": ["dots"],
    "rowcost_threes": ["threes"],
    "rowcost_frame_train": [f"train_{frame:02d}" for frame in range(12)],
    "rowcost_sustained": ["sustained"],
}

# signoff/pending key under which a test's misses may stand open
PENDING_KEYS = {test: "row_cost_cases" for test in TESTS}
PENDING_KEYS.update({test: "row_rule_cases" for test in
                     ("rowcost_bunched", "rowcost_dots", "rowcost_threes", "rowcost_frame_train",
                      "rowcost_sustained")})

# The sustained case always runs at seed 3, whose scene the sustained run found above 128 cycles a row.
SEEDS = {"rowcost_sustained": 3}


def pending_keys():
    pending = ROOT / "signoff" / "pending"
    if not pending.exists():
        return set()
    return {line.split()[0] for line in pending.read_text().splitlines() if line.split()}


def judge(test, text, status, row_cycles):
    """One result a case: (case, rows, runs, cycles, bound, verdict, reason)."""
    bench_passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
    figures = {match.group(1): match for match in FIGURE.finditer(text)}

    # a run with no window is judged on its records alone
    if not TESTS[test]:
        if bench_passed:
            return [(test, None, None, None, None, "pass", "records match the model")]
        return [(test, None, None, None, None, "FAIL", f"bench failed (simulator exit {status})")]
    results = []
    for case in TESTS[test]:
        match = figures.get(case)
        if match is None:
            results.append((case, None, None, None, None, "FAIL", "no FIGURE line"))
            continue
        rows = int(match.group(2))
        cycles = float(match.group(4))
        counts = [tuple(int(value) for value in item.split("x")) for item in match.group(3).split(",")]
        if sum(count for _, count in counts) != rows:
            results.append((case, rows, None, cycles, None, "FAIL", "run counts do not add up to the rows"))
            continue
        runs = sum(runs * count for runs, count in counts) / rows
        bound = sum(max(row_cycles, runs) * count for runs, count in counts) / rows
        if not bench_passed:
            results.append((case, rows, runs, cycles, bound, "FAIL", f"bench failed (simulator exit {status})"))
        # the bench prints the figure to two decimals
        elif cycles <= bound + 0.005:
            results.append((case, rows, runs, cycles, bound, "pass", ""))
        else:
            results.append((case, rows, runs, cycles, bound, "MISS", ""))
    return results


def show(result):
    case, rows, runs, cycles, bound, verdict, reason = result
    if rows is None or runs is None:
        return f"{case:18}  {verdict}  {reason}"
    line = f"{case:18}  rows {rows:3}  runs {runs:7.2f}  cycles {cycles:8.2f}  bound {bound:8.2f}  {verdict}"
    return f"{line}  {reason}" if reason else line


def simulate(args, tests):
    command = args.simulator or os.environ.get("ROWCOST_RUN")
    if not command:
        print("row cost: FAIL, no simulator command (give --simulator or set ROWCOST_RUN)")
        return None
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

    # one run a bench test
    period = design["clocks"][0]["period_ns"]
    for test in tests:
        run = shlex.split(command) + ["-f", str(files), f"+test={test}", f"+seed={SEEDS.get(test, args.seed)}",
                                      f"+period_ns={period}"]
        log = work / f"{test}.log"
        print(f"simulating: {shlex.join(run)}", flush=True)
        with log.open("w") as output:
            status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
        (work / f"{test}.status").write_text(f"{status}\n")
    return work


def read_logs(work, tests):
    logs = {}
    for test in tests:
        log = work / f"{test}.log"
        status = work / f"{test}.status"
        if not log.exists() or not status.exists():
            logs[test] = ("", 2)
        else:
            logs[test] = (log.read_text(), int(status.read_text().split()[0]))
    return logs


def verdict(results, listed):
    """Exit status and summary lines for (test, result) pairs, given the keys listed in pending."""
    misses = [test for test, result in results if result[5] == "MISS"]
    failures = sum(result[5] == "FAIL" for _, result in results)
    if failures:
        return 1, []
    keys = sorted({PENDING_KEYS[test] for test in misses})
    unlisted = [key for key in keys if key not in listed]
    if unlisted:
        return 1, [f"row cost: FAIL, misses not listed in signoff/pending under {', '.join(unlisted)}"]
    lines = [f"row cost: OPEN, {sum(PENDING_KEYS[test] == key for test in misses)} cases miss, "
             f"listed in signoff/pending under {key}" for key in keys]
    return 0, lines


def self_test(logs, row_cycles):
    """Plant faults into copies of a case's log from the last run; each must fail the check.

    The case is judged first against a bound of max(row cycles, its own figure rounded up), at
    which it passes, so that each planted fault is seen to turn a pass into a miss or a failure.
    """
    # The case must have fewer runs than the lanes' cycles. At exactly 128 runs the bound stays at
    # the runs when the lanes' cycles are cut, so a case at 128.00 would pass the cut bound.
    chosen = None
    for test, (text, status) in logs.items():
        for result in judge(test, text, status, row_cycles):
            if chosen is None and result[5] in ("pass", "MISS") and result[2] is not None and result[2] < row_cycles:
                chosen = (test, result)
    if chosen is None:
        print("SELF-TEST FAIL: the last run has no case of fewer runs than the lanes' cycles whose bench passed")
        return 1
    test, result = chosen
    case, cycles = result[0], result[3]
    text, status = logs[test]
    passing = max(row_cycles, math.ceil(cycles))
    base = [item for item in judge(test, text, status, passing) if item[0] == case][0]
    print(f"SELF-TEST case {case} at a bound of {passing}: {show(base)}")
    if base[5] != "pass":
        print("SELF-TEST FAIL: the case does not pass before a fault is planted")
        return 1

    # the planted faults
    figure_line = re.compile(rf"^FIGURE row_cost {case} .*\n", re.M)
    cut = math.ceil(cycles) - 1
    plants = [
        (f"bound cut to {cut} cycles", text, status, cut),
        ("FIGURE line missing", figure_line.sub("", text), status, passing),
        ("bench failure", text.replace("BENCH PASS", "BENCH FAIL planted"), 1, passing),
    ]
    caught = 0
    for name, planted_text, planted_status, planted_cycles in plants:
        planted = [item for item in judge(test, planted_text, planted_status, planted_cycles) if item[0] == case][0]
        found = "caught" if planted[5] != "pass" else "NOT caught"
        caught += planted[5] != "pass"
        print(f"SELF-TEST {name}: {found}, {show(planted)}")

    # the pending gate, on the case's miss at the cut bound
    miss = [item for item in judge(test, text, status, cut) if item[0] == case][0]
    key = PENDING_KEYS[test]
    other = sorted(set(PENDING_KEYS.values()) - {key})
    status_listed, _ = verdict([(test, miss)], {key})
    print(f"SELF-TEST miss listed under {key}: exit {status_listed}")
    if miss[5] != "MISS" or status_listed != 0:
        print("SELF-TEST FAIL: a miss listed in pending under its own key is not reported open")
        return 1
    gates = [
        ("miss with no key listed", set()),
        (f"miss with only {', '.join(other)} listed", set(other)),
    ]
    for name, listed in gates:
        status_planted, _ = verdict([(test, miss)], listed)
        print(f"SELF-TEST {name}: {'caught' if status_planted != 0 else 'NOT caught'}, exit {status_planted}")
        caught += status_planted != 0
    total = len(plants) + len(gates)
    if caught != total:
        print(f"SELF-TEST FAIL: {total - caught} of {total} planted faults passed")
        return 1
    print(f"SELF-TEST PASS: {total} of {total} planted faults fail the check")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/row_cost")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL (a modified copy)")
    parser.add_argument("--seed", type=int, default=1, help="seed of every test but rowcost_sustained")
    parser.add_argument("--simulator", help="simulator command; default: $ROWCOST_RUN")
    parser.add_argument("--only", nargs="+", choices=sorted(TESTS), help="bench tests to run")
    parser.add_argument("--row-cycles", type=int, default=128, help="cycles a row at the lanes' rate")
    parser.add_argument("--judge-only", action="store_true", help="judge the logs of the last run in --work")
    parser.add_argument("--selftest", action="store_true",
                        help="plant faults into the logs of the last run in --work; pass only if each is caught")
    args = parser.parse_args()
    tests = args.only or list(TESTS)

    if args.selftest:
        return self_test(read_logs(ROOT / args.work, tests), args.row_cycles)
    if args.judge_only:
        work = ROOT / args.work
    else:
        work = simulate(args, tests)
        if work is None:
            return 2

    # verdict
    logs = read_logs(work, tests)
    results = []
    for test in tests:
        text, status = logs[test]
        for line in [line for line in text.splitlines() if line.startswith(("BENCH FAIL", "frame_end:"))][:3]:
            print(f"  {test}: {line}")
        results += [(test, result) for result in judge(test, text, status, args.row_cycles)]
    for _, result in results:
        print(show(result))
    misses = sum(result[5] == "MISS" for _, result in results)
    failures = sum(result[5] == "FAIL" for _, result in results)
    print(f"row cost: {len(results)} cases, {len(results) - misses - failures} pass, {misses} miss, "
          f"{failures} fail, logs in {work}")
    status, lines = verdict(results, pending_keys())
    for line in lines:
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
