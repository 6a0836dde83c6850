#!/usr/bin/env python3
"""Host port wait states over every phase of fab_clk against core_clk, on the RTL."""

import argparse
import json
import random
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
WAIT = re.compile(r"^WAIT (\S+) (\S+) (\d+) (OKAY|ERROR) (\S+) (\S+) (\S+)$", re.M)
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
    ("DARK_GAIN read", ["dark_gain_read", "dark_gain_read_bank1"]),
    ("DARK_GAIN write", ["dark_gain_write", "dark_gain_write_bank1"]),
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


def write_file_list(design, work, rtl_folder=None):
    """The simulator's file list: the kit's cell and SRAM models, the RTL (files of the same names
    in rtl_folder replacing it) and the bench."""
    verilog = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    lines = ["+define+FUNCTIONAL", str(verilog / "sg13g2_udp.v"), f"-v {verilog / 'sg13g2_stdcell.v'}"]
    lines += [f"-v {model}" for model in sram_models(design["macros"])]
    rtl = [ROOT / name for name in design["files"]]
    if rtl_folder:
        rtl = [Path(rtl_folder).resolve() / path.name if (Path(rtl_folder) / path.name).exists() else path
               for path in rtl]
    lines += [str(path) for path in rtl]
    lines.append(str(BENCH))
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def print_table(waits):
    print(f"{'transfer':34s}" + "".join(f"{title:>16s}" for _, title in COLUMNS))
    for title, names in ROWS:
        cells = [span([value for name in names for value in waits.get((key, name), [])]) for key, _ in COLUMNS]
        print(f"{title:34s}" + "".join(f"{cell:>16s}" for cell in cells))


# the specification's rows, in its order: which of ROWS each one joins
DOC_TABLE = "Wait states with ``core_clk`` at 8 ns"
DOC_ROWS = [["register read or write"], ["refused in the core"], ["DARK_GAIN read"], ["DARK_GAIN write"],
            ["TRAJ or COMP read"], ["TRAJ read while frames commit"], ["TRAJ or COMP write"],
            ["other size, unaligned address", "core in reset"]]


def doc_table(path):
    """Rows of the wait-state list-table in the specification, each a list of its cells' text."""
    lines = path.read_text().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.startswith(".. list-table::") and DOC_TABLE in line), None)
    if start is None:
        return None
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return rows[1:]


def compare_doc(path, waits):
    rows = doc_table(path)
    if rows is None:
        return [f"no table '{DOC_TABLE}' in {path}"]
    if len(rows) != len(DOC_ROWS) or any(len(row) != 1 + len(COLUMNS) for row in rows):
        return [f"the table in {path} has {len(rows)} rows, not {len(DOC_ROWS)} rows of {1 + len(COLUMNS)} cells"]
    names = dict(ROWS)
    problems = []
    print(f"\nthe table of {path} against the measured one")
    for row, titles in zip(rows, DOC_ROWS):
        for (key, column), written in zip(COLUMNS, row[1:]):
            measured = span([value for title in titles for name in names[title] for value in waits.get((key, name), [])])
            if written != measured:
                problems.append(f"'{row[0][:30]}', {column}: written {written}, measured {measured}")
                print(f"  differs: {row[0][:40]:40s} {column:16s} written {written:8s} measured {measured}")
    if not problems:
        print(f"  every cell of the {len(rows)} rows equals the measurement")
    return problems


def plant_doc(path, planted):
    """Writes a copy of the specification whose table cells each start one wait lower."""
    lines = path.read_text().splitlines()
    start = next(index for index, line in enumerate(lines)
                 if line.startswith(".. list-table::") and DOC_TABLE in line)
    cells = 0
    row = -1
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            row += 1
            continue
        match = re.fullmatch(r"- (\d+)( to (\d+))?", stripped)
        if row >= 1 and match:
            low = int(match.group(1))
            high = int(match.group(3) or low)
            lines[index] = line.replace(stripped, f"- {low - 1} to {high}")
            cells += 1
    planted.write_text("\n".join(lines) + "\n")
    return planted, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/host_wait")
    parser.add_argument("--periods", default=",".join(f"{period:.3f}" for period in sorted({19.958 + 0.01 * step for step in range(13)} | {20.0})),
                        help="fab_clk periods in ns")
    parser.add_argument("--phase-step", type=float, default=0.02, help="phase step in ns between rounds")
    parser.add_argument("--rtl", help="folder whose files of the same names replace the RTL (a modified copy)")
    parser.add_argument("--jobs", type=int, default=1, help="simulator runs at once")
    parser.add_argument("--sweep-runs", type=int, default=1, help="simulator runs among which the periods are dealt out")
    parser.add_argument("--random-runs", type=int, default=0, help="runs of random traffic")
    parser.add_argument("--random-transfers", type=int, default=1000, help="transfers a random run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random runs' periods, phases and seeds")
    parser.add_argument("--simulator", help="simulator command; default: $HOST_WAIT_RUN")
    parser.add_argument("--doc", help="interface specification whose wait-state table must equal the measured one")
    parser.add_argument("--selftest", action="store_true",
                        help="also hold a copy of the table with every cell changed, which must fail in every cell")
    parser.add_argument("--reuse", action="store_true",
                        help="read the logs of an earlier run in --work (its runs.json) instead of simulating")
    args = parser.parse_args()

    if args.reuse:
        return report(args, ROOT / args.work)
    command = args.simulator or os.environ.get("HOST_WAIT_RUN")
    if not command:
        print("host-wait: FAIL, no simulator command (give --simulator or set HOST_WAIT_RUN)")
        return 2
    design = json.loads((ROOT / args.design).read_text())
    work = prepare_work(ROOT / args.work)

    files = write_file_list(design, work, args.rtl)

    # run: the sweep's periods are dealt out to simulator runs, each of which also measures the
    # fabric reset and the fit and sweeps at its own periods; each random run sends random
    # traffic at a random period and phase. At most --jobs runs go at once, each with its own log.
    periods = [float(value) for value in args.periods.split(",")]
    shares = [periods[index::args.sweep_runs] for index in range(min(args.sweep_runs, len(periods)))]
    runs = []
    for index, share in enumerate(shares):
        plusargs = [f"+period_count={len(share)}", f"+phase_step_ps={round(args.phase_step * 1000)}"]
        plusargs += [f"+period{number}={round(period * 1000)}" for number, period in enumerate(share)]
        runs.append((f"sweep_{index}", plusargs))
    chooser = random.Random(args.seed)
    for index in range(args.random_runs):
        period_ps = chooser.randint(round(periods[0] * 1000), round(periods[-1] * 1000))
        phase_ps = chooser.randrange(8000)
        runs.append((f"random_{index}", [f"+random_transfers={args.random_transfers}",
                                          f"+random_seed={chooser.randrange(1, 2**31)}",
                                          f"+random_period={period_ps}", f"+random_phase_ps={phase_ps}"]))
    (work / "runs.json").write_text(json.dumps({"periods": periods, "phase_step": args.phase_step,
                                                 "random_runs": args.random_runs,
                                                 "random_transfers": args.random_transfers, "seed": args.seed,
                                                 "runs": [name for name, _ in runs]}, indent=1) + "\n")
    failed = []
    waiting = list(runs)
    running = []
    while waiting or running:
        while waiting and len(running) < max(1, args.jobs):
            name, plusargs = waiting.pop(0)
            run = shlex.split(command) + ["-f", str(files)] + plusargs
            log = work / f"{name}.log"
            print(f"simulating ({log.name}): {shlex.join(run)}", flush=True)
            output = log.open("w")
            running.append((log, output, subprocess.Popen(run, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)))
        log, output, process = running.pop(0)
        status = process.wait()
        output.close()
        if status != 0:
            failed.append(f"simulator exit {status} ({log.name})")
    return report(args, work, failed)


def report(args, work, problems=None):
    """Reads the logs of the runs that runs.json lists, prints the figures, and holds the table of
    the interface specification to them when --doc is given."""
    problems = list(problems or [])
    manifest_file = work / "runs.json"
    if not manifest_file.exists():
        print(f"host-wait: FAIL, no {manifest_file}")
        return 1
    manifest = json.loads(manifest_file.read_text())
    periods = manifest["periods"]
    texts = []
    sources = defaultdict(list)
    for name in manifest["runs"]:
        log = work / f"{name}.log"
        if not log.exists():
            problems.append(f"no log {log.name}")
            continue
        part = log.read_text()
        if "HOST_WAIT DONE" not in part:
            problems.append(f"the bench did not finish ({log.name})")
        if name.startswith("random_") and len(WAIT.findall(part)) != manifest["random_transfers"]:
            problems.append(f"{log.name} reports {len(WAIT.findall(part))} transfers, not {manifest['random_transfers']}")
        texts.append(part)
        sources[name.split("_")[0]].append(part)
    text = "\n".join(texts)

    # wait states: the table over both kinds of run, then each kind alone
    waits = defaultdict(list)
    before = defaultdict(list)
    for match in WAIT.finditer(text):
        waits[(match.group(1), match.group(2))].append(int(match.group(3)))
        before[(match.group(1), match.group(2), match.group(7))].append(int(match.group(3)))
    print(f"\nwait states, fab_clk {periods[0]:.3f} to {periods[-1]:.3f} ns, core_clk 8 ns: "
          f"phase sweep at steps of {manifest['phase_step']} ns and {manifest['random_runs']} random runs of "
          f"{manifest['random_transfers']} transfers (seed {manifest['seed']}), "
          f"{sum(len(v) for v in waits.values())} transfers\n")
    print_table(waits)
    for source, title in (("sweep", "phase sweep alone"), ("random", "random traffic alone")):
        alone = defaultdict(list)
        for match in WAIT.finditer("\n".join(sources[source])):
            alone[(match.group(1), match.group(2))].append(int(match.group(3)))
        print(f"\n{title}, {sum(len(v) for v in alone.values())} transfers")
        print_table(alone)
    for title, names in ROWS:
        if all(not waits.get((key, name)) for key, _ in COLUMNS for name in names):
            problems.append(f"no transfer measured for {title}")
    print()
    for (key, name), values in sorted(waits.items()):
        print(f"  {key:20s} {name:24s} {span(values):>8s}  ({len(values)} transfers)")
    print("\nby the transfer before the idle cycle, back to back, or before the ERROR")
    for (key, name, previous), values in sorted(before.items()):
        if key != "idle":
            print(f"  {key:20s} {name:24s} after {previous:24s} {span(values):>8s}  ({len(values)} transfers)")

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
    fit_runs = defaultdict(set)
    for match in FIT.finditer(text):
        fit_runs[match.group(1)].add(int(match.group(2)))
    if any(len(values) > 1 for values in fit_runs.values()):
        problems.append(f"the simulator runs disagree on the fit's length: {dict(fit_runs)}")
    fits = {label: max(values) for label, values in fit_runs.items()}
    word = FIT_WORD.search(text)
    for label in ("cleared", "planted"):
        print(f"fit of 512 nozzles, {label} table: {fits.get(label, '-')} core_clk cycles with fit busy high")
    if word:
        print(f"planted word after the fit: vel {word.group(1)}, ang {word.group(2)}")
    if len(fits) != 2 or word is None or (word.group(1), word.group(2)) != ("256", "409"):
        problems.append("fit figures missing or the planted word's fit is not vel 256, ang 409")

    # the interface specification's table against the measured one; the self-test holds a copy
    # whose every cell starts one wait lower to the measurement, and passes only if each cell of it
    # is found to differ
    if args.doc:
        problems += compare_doc(Path(args.doc), waits)
    if args.selftest:
        if not args.doc:
            problems.append("the self-test needs --doc")
        else:
            planted, cells = plant_doc(Path(args.doc), work / "selftest_interface.rst")
            found = compare_doc(planted, waits) if cells else []
            print(f"self-test: {len(found)} of {cells} planted cells found to differ")
            if cells == 0 or len(found) != cells:
                problems.append(f"self-test: {len(found)} of {cells} planted cells found")

    # verdict
    errors = [line for line in text.splitlines() if "Error" in line or "error:" in line.lower()][:5]
    for line in errors:
        print(f"  {line}")
    if errors:
        problems.append("the bench reported errors")
    if problems:
        print(f"\nhost-wait: FAIL, {'; '.join(problems)}, logs in {work}")
        return 1
    print(f"\nhost-wait: done, logs in {work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
