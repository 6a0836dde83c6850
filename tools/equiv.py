#!/usr/bin/env python3
"""Equivalence of a netlist of the flow with the RTL, by gatesyn's reference and hints and eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

GATESYN = os.environ.get("GATESYN", "gatesyn")
LAYPNR = os.environ.get("LAYPNR", "laypnr")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")

TOP = "cavern_dwa"
CLOCKS = ["core_clk", "fab_clk"]
SCAN_OUTPUTS = ["scan_out"]
# scan_en is held low because the scan data path exists in the netlist alone. test_mode stays free,
# since in dwa_reset_sync it only picks the raw reset pin over the synchronized one and the netlist
# keeps that multiplexer, so both reset paths are proved.
CONSTANTS = {"scan_en": 0}
# Cells without logic that the router adds
NO_LOGIC_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp"]
# The injected fault of the self-test: the AND that gives the bridge's cmd_done from its request
# and synchronized acknowledge becomes an OR. Its cone is a few fabric flops, so the proof ends in
# a counterexample. The router may have sized the gate up, hence one pair for each drive.
FAULTS = [("sg13g2_and2_1", "sg13g2_or2_1", "u_bridge.u_ack_sync.q "),
          ("sg13g2_and2_2", "sg13g2_or2_2", "u_bridge.u_ack_sync.q ")]
# Reference findings that an x of the RTL stands behind. They are printed, and the proof still
# makes the netlist agree whatever value each x holds.
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log, cwd=None, env=None):
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started


def libraries():
    script = ("source flow/cavern_dwa/config.tcl\n"
              "puts $cell_lib(slow)\n"
              "foreach lib $macro_lib(slow) { puts $lib }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def prepare(args, work):
    synth = os.path.join(work, "synth")
    hints = os.path.join(synth, "hints")
    shutil.rmtree(hints, ignore_errors=True)
    os.makedirs(synth, exist_ok=True)

    # Synthesis again, with its stages and hints
    env = dict(os.environ, SYNTH_DIR=synth, SYNTH_HINTS=hints, RTL_LIST=args.rtl_list,
               SYNTH_SDC=args.sdc, THREADS=str(args.threads))
    code, seconds = run([GATESYN, args.synth_script], os.path.join(synth, "synth.log"), env=env)
    if code != 0 or not os.path.exists(os.path.join(hints, "hints.lec")):
        sys.exit(f"equiv: synthesis with hints failed, see {synth}/synth.log")
    print(f"equiv: synthesis with hints took {seconds:.0f} s")

    # The hints hold only for the netlist of their own run.
    if not same_file(os.path.join(synth, "synth.v"), args.synth_netlist):
        sys.exit(f"equiv: the netlist of the run with hints differs from {args.synth_netlist}")
    print(f"equiv: its netlist is identical to {args.synth_netlist}")

    # Reference, without the scan outputs that the RTL ties low
    reference = os.path.join(work, "ref")
    os.makedirs(reference, exist_ok=True)
    with open(args.rtl_list) as listing:
        sources = listing.read().split()
    command = [GATESYN, "ref", "--top", TOP, "--threads", str(args.threads),
               "--findings", os.path.join(reference, "findings.txt"),
               "-o", os.path.join(reference, "ref.v")]
    for lib in libraries():
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    code, seconds = run(command + sources, os.path.join(reference, "ref.log"))
    if code != 0:
        sys.exit(f"equiv: no reference, see {reference}/ref.log")
    print(f"equiv: reference written in {seconds:.1f} s")


def findings(work):
    found = []
    with open(os.path.join(work, "ref", "findings.txt")) as listing:
        for line in listing:
            if line.strip():
                found.append(line.split(maxsplit=1))
    return found


def needed_keys(hints):
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as listing:
        for line in listing:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def netlist_of(args, folder):
    source = os.path.abspath(args.netlist)
    if not source.endswith(".odb"):
        return source
    netlist = os.path.join(folder, os.path.basename(source)[:-4] + ".v")
    env = dict(os.environ, NETLIST_DB=source, NETLIST_OUT=netlist,
               NETLIST_REMOVE_CELLS=" ".join(NO_LOGIC_CELLS))
    code, seconds = run([LAYPNR, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                         "scripts/write_netlist.tcl"], os.path.join(folder, "netlist.log"), env=env)
    if code != 0:
        sys.exit(f"equiv: no netlist from {source}, see {folder}/netlist.log")
    print(f"equiv: netlist written from {source} in {seconds:.0f} s")
    return netlist


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args, work, name):
    hints = os.path.join(work, "synth", "hints")
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        f"  - ['{name}/net.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Needed with two clocks, so glitches on clocks and resets go unchecked.
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in CONSTANTS.items()) + "}",
    ]
    for key, value in needed_keys(hints).items():
        lines.append(f"{key}: {value}")
    lines += [
        "hints: ['synth/hints']",
        f"ignored_cells: {quoted(NO_LOGIC_CELLS)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {name}/report.json",
        f"log_file: {name}/eqcheck.log",
    ]
    job = os.path.join(work, name, "job.yaml")
    with open(job, "w") as output:
        output.write("\n".join(lines) + "\n")
    return os.path.join(name, "job.yaml")


def same_file(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        return one.read() == other.read()


def prove(args, work):
    # Hints and reference of an older synthesis would not fit the netlist of the flow.
    ours = os.path.join(work, "synth", "synth.v")
    if not os.path.exists(ours) or not same_file(ours, args.synth_netlist):
        sys.exit(f"equiv: hints and reference are not from {args.synth_netlist}, run prepare first")

    # The synthesized netlist gets a folder apart from synth/, which holds the hints.
    stem = os.path.basename(args.netlist).rsplit(".", 1)[0]
    if stem in ("synth", "ref"):
        stem += "_netlist"
    name = stem + ("_fault" if args.selftest else "")
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Netlist copy without the scan outputs, and in the self-test with the fault
    netlist = netlist_of(args, folder)
    command = [sys.executable, "scripts/netlist_copy.py", netlist, os.path.join(folder, "net.v")]
    command += [item for port in SCAN_OUTPUTS for item in ("--drop-output", port)]
    fault_cell = None
    if args.selftest:
        for fault in FAULTS:
            copied = subprocess.run(command + ["--swap", *fault], capture_output=True, text=True)
            if copied.returncode == 0:
                fault_cell = copied.stdout.split(":")[0].strip().lstrip("\\")
                print(f"equiv: fault injected, {copied.stdout.strip()}")
                break
        if not fault_cell:
            sys.exit("equiv: self-test FAILED, no gate of the fault list in the netlist")
    else:
        subprocess.run(command, check=True, capture_output=True, text=True)

    found = findings(work)
    if any(kind == "stop" for kind, *_ in found):
        sys.exit("equiv: the reference was refused, see ref/findings.txt")
    for kind, *place in found:
        if kind in X_FINDINGS:
            print(f"equiv: reference holds {kind} at {' '.join(place).strip()}, compared as free")
    job = write_job(args, work, name)

    # The checker refuses paths through symbolic links, so it runs in the real folder.
    code, seconds = run([EQCHECK, "--config", job], os.path.join(folder, "eqcheck.out"), cwd=work)
    report = {}
    if os.path.exists(os.path.join(folder, "report.json")):
        with open(os.path.join(folder, "report.json")) as listing:
            report = json.load(listing)
    verdict = report.get("verdict", "no report")
    differences = report.get("comparison", {}).get("differences_found", 0)
    print(f"equiv: {name}: exit {code}, {verdict}, {differences} differences, {seconds:.0f} s wall")

    if args.selftest:
        # Only a counterexample counts: "no answer" (exit 2) or a refused job is a failure.
        if code == 1 and differences > 0:
            print(f"equiv: self-test passed, a counterexample for the changed cell {fault_cell}")
            return 0
        print(f"equiv: self-test FAILED, no counterexample for the changed cell {fault_cell}")
        return 1
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "prove"])
    parser.add_argument("--work", default="build/equiv")
    parser.add_argument("--netlist", help="netlist (.v) or layout database (.odb) to prove")
    parser.add_argument("--synth-script", default="tools/synth.tcl")
    parser.add_argument("--synth-netlist", default="build/cavern_dwa/synth.v")
    parser.add_argument("--rtl-list", default="build/cavern_dwa/rtl.f")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall seconds for the search")
    parser.add_argument("--selftest", action="store_true",
                        help="prove a copy with one gate changed, and pass only if that fails")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.step == "prepare":
        prepare(args, work)
        return 0
    if not args.netlist:
        parser.error("prove needs --netlist")
    return prove(args, work)


if __name__ == "__main__":
    sys.exit(main())
