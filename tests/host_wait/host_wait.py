#!/usr/bin/env python3
"""Host port wait states over every phase of fab_clk against core_clk, on the RTL."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from gatesim import prepare_work, sram_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "host_wait_tb.sv"
WAIT = re.compile(r"^WAIT (\S+) (\S+) (\d+) (OKAY|ERROR) (\S+) (\S+)$", re.M)
RESET = re.compile(r"^RESET (\S+) (\d+) (OKAY|ERROR) (\S+) (\d+) (taken|lost)$", re.M)
RESET_READY = re.compile(r"^RESET (\S+) none rises_at_edge (-?\d+)$", re.M)
FIT = re.compile(r"^FIT (cleared|planted) (\d+)$", re.M)
FIT_WORD = re.compile(r"^FIT_WORD (-?\d+) (-?\d+)$", re.M)
IDLE_LOW = re.compile(r"^IDLE_LOW (\d+)$", re.M)
SWEEP_FRAMES = re.compile(r"^SWEEP_FRAMES (\d+)$", re.M)

# table rows: the bench's transfer kinds that each row covers
ROWS = [
    ("register read or write", ["register_read", "register_write"]),
    ("refused in the core", ["refused_unmapped_read", "refused_unmapped_write", "refused_command",
                             "refused_window"]),
    ("DARK_GAIN read", ["dark_gain_read"]),
    ("DARK_GAIN write", ["dark_gain_write"]),
    ("TRAJ or COMP read", ["traj_read", "comp_read"]),
    ("TRAJ read while frames commit", ["traj_read_sweep"]),
    ("TRAJ or COMP write", ["traj_write", "comp_write"]),
    ("other size, unaligned address", ["other_size", "unaligned"]),
    ("core in reset", ["core_in_reset"]),
]
COLUMNS = [("idle", "long idle"), ("one_idle", "one idle cycle"), ("okay", "after OKAY"),
           ("error", "after ERROR")]


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/host_wait")
    parser.add_argument("--periods", default=",".join(f"{period:.3f}" for period in sorted({19.958 + 0.01 * step for step in range(13)} | {20.0})),
                        help="fab_clk periods in ns")
    parser.add_argument("--phase-step", type=float, default=0.02, help="phase step in ns between rounds")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL (a modified copy)")
    parser.add_argument("--simulator", help="simulator command; default: $HOST_WAIT_RUN")
    args = parser.parse_args()

    command = args.simulator or os.environ.get("HOST_WAIT_RUN")
    if not command:
        print("host-wait: FAIL, no simulator command (give --simulator or set HOST_WAIT_RUN)")
        return 2
    design = json.loads((ROOT / args.design).read_text())
    work = prepare_work(ROOT / args.work)

    # file list
    verilog = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    lines = ["+define+FUNCTIONAL", str(verilog / "sg13g2_udp.v"), f"-v {verilog / 'sg13g2_stdcell.v'}"]
    lines += [f"-v {model}" for model in sram_models(design["macros"])]
    rtl = [ROOT / name for name in design["files"]]
    if args.rtl:
        rtl = [Path(args.rtl).resolve() / path.name if (Path(args.rtl) / path.name).exists() else path
               for path in rtl]
    lines += [str(path) for path in rtl]
    lines.append(str(BENCH))
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    # run
    periods = [float(value) for value in args.periods.split(",")]
    plusargs = [f"+period_count={len(periods)}", f"+phase_step_ps={round(args.phase_step * 1000)}"]
    plusargs += [f"+period{index}={round(period * 1000)}" for index, period in enumerate(periods)]
    run = shlex.split(command) + ["-f", str(files)] + plusargs
    log = work / "sim.log"
    print(f"simulating: {shlex.join(run)}", flush=True)
    with log.open("w") as output:
        status = subprocess.run(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if "HOST_WAIT DONE" not in text:
        problems.append("the bench did not finish")

    # wait states
    waits = defaultdict(list)
    for match in WAIT.finditer(text):
        waits[(match.group(1), match.group(2))].append(int(match.group(3)))
    print(f"\nwait states, fab_clk {periods[0]:.3f} to {periods[-1]:.3f} ns, core_clk 8 ns, "
          f"phase step {args.phase_step} ns, {sum(len(v) for v in waits.values())} transfers\n")
    header = f"{'transfer':34s}" + "".join(f"{title:>16s}" for _, title in COLUMNS)
    print(header)
    for title, names in ROWS:
        cells = []
        for key, _ in COLUMNS:
            cells.append(span([value for name in names for value in waits.get((key, name), [])]))
        print(f"{title:34s}" + "".join(f"{cell:>16s}" for cell in cells))
        if all(cell == "-" for cell in cells):
            problems.append(f"no transfer measured for {title}")
    print()
    for (key, name), values in sorted(waits.items()):
        print(f"  {key:9s} {name:24s} {span(values):>8s}  ({len(values)} transfers)")

    frames = SWEEP_FRAMES.search(text)
    print(f"\nframes ended while TRAJ was read during the sweep: {frames.group(1) if frames else '-'}")
    if frames is None or int(frames.group(1)) == 0:
        problems.append("no frame ended during the sweep's reads")

    # fabric reset
    print("\nleaving a fabric reset, a read of ID with its address phase at edge k after fab_rst_n rises")
    outcome = defaultdict(lambda: defaultdict(int))
    for match in RESET.finditer(text):
        outcome[int(match.group(2))][match.group(6)] += 1
    for address_edge in sorted(outcome):
        counts = outcome[address_edge]
        print(f"  edge {address_edge}: taken {counts['taken']}, lost {counts['lost']}")
    rises = [int(match.group(2)) for match in RESET_READY.finditer(text)]
    print(f"  ahb_hreadyout rises at edge {span(rises)} after fab_rst_n rises ({len(rises)} releases)")
    if not outcome or not rises:
        problems.append("no fabric reset case measured")

    # hreadyout between transfers
    idle_low = [int(value) for value in IDLE_LOW.findall(text)]
    print(f"\ncycles with ahb_hreadyout low outside a data phase of this slave: {span(idle_low)}")
    if not idle_low or max(idle_low) != 0:
        problems.append("ahb_hreadyout low outside a data phase")

    # fit
    fits = {match.group(1): int(match.group(2)) for match in FIT.finditer(text)}
    word = FIT_WORD.search(text)
    for label in ("cleared", "planted"):
        print(f"fit of 512 nozzles, {label} table: {fits.get(label, '-')} core_clk cycles with fit busy high")
    if word:
        print(f"planted word after the fit: vel {word.group(1)}, ang {word.group(2)}")
    if len(fits) != 2 or word is None or (word.group(1), word.group(2)) != ("256", "409"):
        problems.append("fit figures missing or the planted word's fit is not vel 256, ang 409")

    # verdict
    errors = [line for line in text.splitlines() if "Error" in line or "error:" in line.lower()][:5]
    for line in errors:
        print(f"  {line}")
    if errors:
        problems.append("the bench reported errors")
    if problems:
        print(f"\nhost-wait: FAIL, {'; '.join(problems)}, log {log}")
        return 1
    print(f"\nhost-wait: done, log {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
