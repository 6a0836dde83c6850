#!/usr/bin/env python3
"""Fabric resets in the middle of memory window reads, on the RTL: each read is abandoned by a
fabric reset at one offset after its address phase, and a read of ID follows once the
specification lets the chip select the block again. The register file's orphan flag keeps the
unit's late answer from going to that read. The probe runs on the RTL and on a copy whose flag is
never set: at the specification's clocks and reset length both must answer every read of ID
correctly (the flag's work cannot show at the ports), and at a core clock slowed to 200 ns, where
the unit answers later than a new request can arrive, the copy must answer some read of ID wrongly
and the RTL none."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "scripts"))
from host_wait import write_file_list  # noqa: E402
from gatesim import prepare_work  # noqa: E402

ORPHAN = re.compile(r"^ORPHAN (\S+) (\S+) (ok|wrong) (OKAY|ERROR) (\S+)$", re.M)
FLAG_SET = "orphan <= 1'b1;"

# (name, core_clk period ps, fab_clk period ps, reset length ps, offsets up to ps, step ps, sweep,
#  RTL with the flag never set?, outcome required)
CASES = [
    ("spec_rtl", 8000, 20000, 80000, 300000, 500, 1, False, "ok"),
    ("spec_flag_never_set", 8000, 20000, 80000, 300000, 500, 1, True, "ok"),
    ("slow_core_rtl", 30000, 20000, 80000, 1000000, 2000, 1, False, "ok"),
    ("slow_core_flag_never_set", 30000, 20000, 80000, 1000000, 2000, 1, True, "wrong"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/orphan_probe")
    parser.add_argument("--simulator", help="simulator command; default: $HOST_WAIT_RUN")
    args = parser.parse_args()
    command = args.simulator or os.environ.get("HOST_WAIT_RUN")
    if not command:
        print("orphan-probe: FAIL, no simulator command (give --simulator or set HOST_WAIT_RUN)")
        return 2
    design = json.loads((ROOT / args.design).read_text())
    work = prepare_work(ROOT / args.work)

    # the copy of the register file whose orphan flag is never set
    regs = ROOT / "rtl" / "dwa_regs.sv"
    text = regs.read_text()
    if text.count(FLAG_SET) != 1:
        print(f"orphan-probe: FAIL, '{FLAG_SET}' is not in {regs} exactly once")
        return 1
    mutated = work / "flag_never_set"
    mutated.mkdir()
    (mutated / regs.name).write_text(text.replace(FLAG_SET, "orphan <= 1'b0;"))

    lists = {False: write_file_list(design, work), True: write_file_list(design, mutated, mutated)}
    running = []
    for name, core_ps, fab_ps, reset_ps, span_ps, step_ps, sweep, flag_never_set, _ in CASES:
        plusargs = ["+orphan_probe", f"+core_period_ps={core_ps}", f"+fab_period_ps={fab_ps}",
                    f"+orphan_reset_ps={reset_ps}", "+orphan_gap=4", f"+orphan_span_ps={span_ps}",
                    f"+orphan_step_ps={step_ps}", f"+orphan_sweep={sweep}"]
        run = shlex.split(command) + ["-f", str(lists[flag_never_set])] + plusargs
        log = work / f"{name}.log"
        print(f"simulating ({log.name}): {shlex.join(run)}", flush=True)
        output = log.open("w")
        running.append((log, output, subprocess.Popen(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)))
    problems = []
    for (log, output, process), case in zip(running, CASES):
        status = process.wait()
        output.close()
        name, core_ps, fab_ps, reset_ps = case[:4]
        required = case[-1]
        part = log.read_text()
        results = ORPHAN.findall(part)
        if status != 0:
            problems.append(f"{name}: simulator exit {status}")
        if "HOST_WAIT DONE" not in part or not results:
            problems.append(f"{name}: the bench did not finish or reported no read")
            continue
        wrong = [result for result in results if result[2] == "wrong"]
        kinds = sorted({result[0] for result in results})
        print(f"{name}: core_clk {core_ps / 1000:g} ns, fab_clk {fab_ps / 1000:g} ns, reset {reset_ps / 1000:g} ns, "
              f"{len(results)} abandoned reads ({', '.join(kinds)}), {len(wrong)} reads of ID answered wrongly")
        for kind, offset, _, response, data in wrong[:3]:
            print(f"  {kind} abandoned at {offset} ns: ID read {response} {data}")
        if required == "ok" and wrong:
            problems.append(f"{name}: {len(wrong)} reads of ID answered wrongly")
        if required == "wrong" and not wrong:
            problems.append(f"{name}: every read of ID answered correctly, where the flag's absence should show")
    if problems:
        print(f"orphan-probe: FAIL, {'; '.join(problems)}, logs in {work}")
        return 1
    print(f"orphan-probe: done, logs in {work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
