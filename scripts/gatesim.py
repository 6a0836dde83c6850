#!/usr/bin/env python3
"""Gate-level checks of a netlist written from the layout: scan shift and reset from X."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = ROOT / "tb" / "gate"

CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "fab_clk"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
# Cells that pass a clock on unchanged: a clock tree, clock gates and delay cells. An inverter
# stops the trace, since a chain must shift on one edge.
CLOCK_PASS = re.compile(r"sg13g2_(buf|slgcp|lgcp|dlygate)")
# Cells that pass a signal on to an output port
SIGNAL_PASS = re.compile(r"sg13g2_(buf|dlygate)")
CONTROL_OUTPUTS = ["cam_ready", "rec_valid", "rec_last", "ahb_hreadyout", "ahb_hresp", "irq",
                   "wave_out_valid"]


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


# Kit models

def kit_dir():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def cell_models():
    verilog = kit_dir() / "sg13g2_stdcell" / "verilog"
    return verilog / "sg13g2_udp.v", verilog / "sg13g2_stdcell.v"


def sram_models(masters):
    verilog = kit_dir() / "sg13g2_sram" / "verilog"
    files = [verilog / f"{master}.v" for master in sorted(masters)]
    files.append(verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files.append(verilog / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files


def model_outputs(path):
    """Output pins of every module in a model file."""
    outputs = {}
    module = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
        if match and module:
            outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


# Netlist

def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    return "\\" + name + " "


INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})?\s*\)")
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);", re.M)
ASSIGN = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+);", re.M)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            name = plain_name(match.group(2))
            self.cells[name] = match.group(1)
            self.spans[name] = match.span()
            self.nets[name] = dict(PIN.findall(match.group(3)))
            self.pins[name] = {pin: plain_name(net) if net and not net.startswith("{") else net
                               for pin, net in self.nets[name].items()}
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            width = abs(int(high) - int(low)) + 1 if high else 0
            self.ports[name] = (direction, width)
        self.aliases = {plain_name(left): plain_name(right) for left, right in ASSIGN.findall(self.text)}
        self.drivers = None

    def port_bits(self, direction):
        bits = set()
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
        return bits

    def find_drivers(self, outputs):
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin in outputs.get(cell, ()):
                net = self.pins[name].get(pin)
                if net and not net.startswith("{"):
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def clock_root(self, net, cache):
        """Input port that reaches a clock pin through buffers, inverters and clock gates."""
        path = []
        root = None
        while root is None:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            net, driver = self.driver(net)
            if driver is None:
                root = net if net in self.ports else f"undriven net {net}"
                break
            instance, _ = driver
            cell = self.cells[instance]
            if not CLOCK_PASS.match(cell):
                root = f"{cell} {instance}"
                break
            net = self.pins[instance].get("CLK" if "gcp" in cell else "A")
            if net is None:
                root = f"{cell} {instance}"
        for step in path:
            cache[step] = root
        return root

    def with_pins(self, edits):
        """The netlist text with pins moved to other nets, given as (instance, pin, net as written or "")."""
        text = self.text
        for instance, pin, net in sorted(edits, key=lambda edit: -self.spans[edit[0]][0]):
            start, end = self.spans[instance]
            statement, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()\s]*)\)", lambda _: f".{pin}({net})",
                                       text[start:end], count=1)
            if count != 1:
                fail(f"instance {instance} has no pin {pin}")
            text = text[:start] + statement + text[end:]
        return text


# Chain list

class Chain:
    def __init__(self, index, scan_in, scan_out, length):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.flops = []


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if line.startswith("chain"):
            if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                fail(f"{path}:{number}: expected 'chain K scan_in[K] scan_out[K] LENGTH'")
            chains.append(Chain(int(words[1]), words[2], words[3], int(words[4])))
        elif line[0].isspace() and chains and len(words) == 1:
            chains[-1].flops.append(words[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def check_chains(chains, netlist, fabric_chains):
    """Problems that make the chain list disagree with the netlist."""
    problems = []
    indices = [chain.index for chain in chains]
    if indices != list(range(len(chains))):
        problems.append(f"chains are numbered {indices}, not 0 to {len(chains) - 1}")
    inputs = netlist.port_bits("input")
    outputs = netlist.port_bits("output")
    netlist.find_drivers(model_outputs(cell_models()[1]))
    clock_cache = {}
    listed = {}
    for chain in chains:
        if chain.length != len(chain.flops):
            problems.append(f"chain {chain.index}: header gives {chain.length} flops, the list has {len(chain.flops)}")
        if chain.scan_in not in inputs:
            problems.append(f"chain {chain.index}: no input port {chain.scan_in}")
        if chain.scan_out not in outputs:
            problems.append(f"chain {chain.index}: no output port {chain.scan_out}")
        clock = FABRIC_CLOCK if chain.index in fabric_chains else CORE_CLOCK
        for position, flop in enumerate(chain.flops):
            where = f"chain {chain.index} position {position}: {flop}"
            if flop in listed:
                problems.append(f"{where} is listed twice (also chain {listed[flop]})")
            listed[flop] = chain.index
            cell = netlist.cells.get(flop)
            if cell is None:
                problems.append(f"{where} is not in the netlist")
            elif not SCAN_FLOP.match(cell):
                problems.append(f"{where} is a {cell}, not a scan flop")
            else:
                root = netlist.clock_root(netlist.pins[flop].get("CLK"), clock_cache)
                if root != clock:
                    problems.append(f"{where} is clocked from {root}, the chain shifts on {clock}")
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell) and name not in listed:
            problems.append(f"scan flop {name} is in no chain")
    return problems


def write_chain_map(chains, netlist, fabric_chains, path):
    longest = max(chain.length for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in chains) + "};",
        "localparam bit ON_FABRIC [CHAINS] = '{"
        + ", ".join("1" if chain.index in fabric_chains else "0" for chain in chains) + "};",
        "",
        "task automatic read_chain(input int chain, output logic [LONGEST-1:0] q);",
        "  q = 'x;",
        "  case (chain)",
    ]
    for chain in chains:
        lines.append(f"    {chain.index}: begin")
        lines += [f"      q[{position}] = dut.{escaped(flop)}.Q;" for position, flop in enumerate(chain.flops)]
        lines.append("    end")
    lines += ["  endcase", "endtask", ""]
    clocks = []
    for name, cell in sorted(netlist.cells.items()):
        if cell.startswith("RM_IHPSG13"):
            clocks += [f"dut.{escaped(name)}.{pin}" for pin in sorted(netlist.pins[name]) if pin.endswith("CLK")]
    lines.append(f"localparam int MACRO_CLOCKS = {max(len(clocks), 1)};")
    if clocks:
        lines.append("wire [MACRO_CLOCKS-1:0] macro_clock = {\n  " + ",\n  ".join(clocks) + "\n};")
    else:
        lines.append("wire [MACRO_CLOCKS-1:0] macro_clock = '0;")
    Path(path).write_text("\n".join(lines) + "\n")


# Simulation

def simulator_command(args):
    command = args.simulator or os.environ.get("GATESIM_RUN")
    if not command:
        fail("no simulator command: give --simulator or set GATESIM_RUN")
    return shlex.split(command)


def write_file_list(work, netlist, bench):
    udp, cells = cell_models()
    masters = {cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13")}
    lines = ["+define+FUNCTIONAL", f"+incdir+{work.resolve()}", str(udp), f"-v {cells}"]
    lines += [f"-v {model}" for model in sram_models(masters)]
    lines += [str(netlist.path.resolve()), str(bench)]
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def simulate(args, work, files, extra):
    command = simulator_command(args) + ["-f", str(files.resolve())] + extra
    log = work / "sim.log"
    print(f"simulating: {shlex.join(command)}", flush=True)
    start = time.monotonic()
    with log.open("w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    print(f"build and run: {time.monotonic() - start:.0f} s, exit {status}, log {log}")
    return status, log.read_text()


def prepare_work(path):
    work = Path(path)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    return work


# Scan shift

CHAIN_RESULT = re.compile(r"^chain (\d+) length (\d+) frames \d+ (pass|FAIL) flop_errors (\d+) first_flop (-?\d+) got (\S) "
                          r"scan_out_errors (\d+) first_scan_out (-?\d+)$", re.M)


def run_scan(args, netlist_path, work, label="scan shift"):
    work = prepare_work(work)
    netlist = Netlist(netlist_path)
    chains = read_chains(args.chains)
    fabric = {int(index) for index in args.fabric_chains.split(",") if index}
    flops = sum(chain.length for chain in chains)
    print(f"netlist {netlist_path}: {len(netlist.cells)} cells, chain list {args.chains}: "
          f"{len(chains)} chains, {flops} flops")
    problems = check_chains(chains, netlist, fabric)
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        print(f"{label}: FAIL, the chain list does not match the netlist")
        return 1, {}
    write_chain_map(chains, netlist, fabric, work / "scan_chain_map.svh")
    files = write_file_list(work, netlist, BENCHES / "scan_shift_tb.sv")
    status, log = simulate(args, work, files, [f"+seed={args.seed}"])

    results = {int(match[0]): match for match in CHAIN_RESULT.findall(log)}
    pulses = re.search(r"^sram clock pulses (\d+)$", log, re.M)
    print(f"{'chain':>5} {'clock':>8} {'length':>6}  result  first failing flop")
    for chain in chains:
        result = results.get(chain.index)
        clock = FABRIC_CLOCK if chain.index in fabric else CORE_CLOCK
        if result is None:
            print(f"{chain.index:>5} {clock:>8} {chain.length:>6}  no result")
            continue
        _, length, verdict, errors, first, got, out_errors, first_out = result
        text = ""
        if verdict != "pass":
            position = int(first)
            flop = chain.flops[position] if 0 <= position < chain.length else "-"
            text = (f"position {first} {flop} (got {got}), {errors} flops wrong, "
                    f"scan_out wrong {out_errors} times from shift {first_out}")
        print(f"{chain.index:>5} {clock:>8} {length:>6}  {verdict:<6}  {text}")
    if pulses:
        print(f"SRAM clock pulses in shift: {pulses.group(1)}")
    passed = (status == 0 and len(results) == len(chains) and pulses is not None
              and int(pulses.group(1)) == 0
              and all(result[2] == "pass" for result in results.values()))
    print(f"{label}: {'pass' if passed else 'FAIL'}")
    return (0 if passed else 1), results


def scan_selftest(args):
    """Corrupt three chains of a copy of the netlist; the check must fail at exactly those places."""
    work = Path(args.work)
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    swap_chain, first, second = (int(value) for value in args.swap.split(":"))
    cut_chain, cut = (int(value) for value in args.cut.split(":"))
    exchange_chain, exchange = (int(value) for value in args.exchange.split(":"))
    places = [(swap_chain, first), (swap_chain, second), (cut_chain, cut),
              (exchange_chain, exchange), (exchange_chain, exchange + 2)]
    for chain, position in places:
        if not (0 <= chain < len(chains) and 0 <= position < chains[chain].length):
            fail(f"chain {chain} has no position {position} to corrupt")
    if len({swap_chain, cut_chain, exchange_chain}) != 3:
        fail("the three corruptions need three different chains")

    # Two flops trade their scan inputs: the chain skips a stretch that now loops on itself.
    swapped = chains[swap_chain].flops
    edits = [(swapped[first], "SCD", netlist.nets[swapped[second]]["SCD"]),
             (swapped[second], "SCD", netlist.nets[swapped[first]]["SCD"])]
    # One scan input is left open.
    edits.append((chains[cut_chain].flops[cut], "SCD", ""))
    # Two neighbours change places: the scan inputs of the pair and of the flop after it rotate.
    pair = chains[exchange_chain].flops[exchange:exchange + 3]
    edits += [(pair[0], "SCD", netlist.nets[pair[2]]["SCD"]),
              (pair[1], "SCD", netlist.nets[pair[0]]["SCD"]),
              (pair[2], "SCD", netlist.nets[pair[1]]["SCD"])]
    text = netlist.with_pins(edits)
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "bad_scan.v"
    bad.write_text(text)
    print(f"corrupted copy {bad}: chain {swap_chain} SCD of positions {first} and {second} swapped, "
          f"chain {cut_chain} SCD of position {cut} open, chain {exchange_chain} positions {exchange} and "
          f"{exchange + 1} exchanged")

    status, results = run_scan(args, bad, work / "sim", "scan shift of the corrupted copy")
    expected = {swap_chain: min(first, second), cut_chain: cut, exchange_chain: exchange}
    found = {index: int(result[4]) for index, result in results.items() if result[2] != "pass"}
    print(f"expected failures (chain: first position) {expected}, found {found}")
    if status != 0 and found == expected:
        print("scan self-test: pass (the check fails on the corrupted netlist, at the corrupted places)")
        return 0
    print("scan self-test: FAIL")
    return 1


# Reset

OUTPUT_RESULT = re.compile(r"^output (\w+) checks (\d+) unknown (\d+) first_unknown (-?[\d.]+) values (\S+)$", re.M)


def run_reset(args, netlist_path, work, label="reset"):
    work = prepare_work(work)
    netlist = Netlist(netlist_path)
    missing = [name for name in CONTROL_OUTPUTS if netlist.ports.get(name, ("",))[0] != "output"]
    if missing:
        print(f"{label}: FAIL, the netlist has no output {', '.join(missing)}")
        return 1, {}
    print(f"netlist {netlist_path}: {len(netlist.cells)} cells")
    files = write_file_list(work, netlist, BENCHES / "reset_tb.sv")
    status, log = simulate(args, work, files, [])
    for line in log.splitlines():
        if line.startswith(("start ", "phase ", "unknown ", "pipe ")):
            print(f"  {line}")
    results = {match[0]: match for match in OUTPUT_RESULT.findall(log)}
    print(f"{'output':<16} {'checks':>6} {'unknown':>7}  values seen")
    for name in CONTROL_OUTPUTS:
        result = results.get(name)
        if result is None:
            print(f"{name:<16} no result")
            continue
        print(f"{name:<16} {result[1]:>6} {result[2]:>7}  {result[4]}")
    summary = re.search(r"^reset: \d+ checks, (\d+) unknown, (\d+) pass-through mismatches", log, re.M)
    passed = (status == 0 and summary is not None and summary.groups() == ("0", "0")
              and set(results) == set(CONTROL_OUTPUTS)
              and all(int(result[1]) > 0 and result[2] == "0" for result in results.values()))
    print(f"{label}: {'pass' if passed else 'FAIL'}")
    return (0 if passed else 1), results


def control_flop(netlist, output):
    """The flop whose Q reaches an output port through buffers and inverters."""
    netlist.find_drivers(model_outputs(cell_models()[1]))
    net = output
    while True:
        net, driver = netlist.driver(net)
        if driver is None:
            fail(f"nothing drives {output}")
        instance, _ = driver
        cell = netlist.cells[instance]
        if SCAN_FLOP.match(cell):
            return instance
        # The routed repair also drives outputs through pairs of inverters.
        if not SIGNAL_PASS.match(cell) and not cell.startswith("sg13g2_inv_"):
            fail(f"{output} comes from {cell} {instance}, not from a flop through buffers and inverters")
        net = netlist.pins[instance]["A"]


def reset_selftest(args):
    """Tie one control-output flop's reset off in a copy of the netlist; the check must see it."""
    work = Path(args.work)
    netlist = Netlist(args.netlist)
    flop = control_flop(netlist, args.output)
    _, reset_driver = netlist.driver(netlist.pins[flop]["RESET_B"])
    if reset_driver and netlist.cells[reset_driver[0]].startswith("sg13g2_tiehi"):
        fail(f"{flop} (drives {args.output}) has no reset to take away")
    high = next((nets["L_HI"] for nets in netlist.nets.values() if "L_HI" in nets), None)
    if high is None:
        fail("no tie-high cell in the netlist")
    text = netlist.with_pins([(flop, "RESET_B", high)])
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "bad_reset.v"
    bad.write_text(text)
    print(f"corrupted copy {bad}: RESET_B of {flop} (drives {args.output}) tied to {high}")

    status, results = run_reset(args, bad, work / "sim", "reset of the corrupted copy")
    unknown = int(results[args.output][2]) if args.output in results else 0
    if status != 0 and unknown > 0:
        print(f"reset self-test: pass (the check fails on the corrupted netlist, {unknown} unknown samples of "
              f"{args.output})")
        return 0
    print("reset self-test: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["scan", "scan-selftest", "reset", "reset-selftest"])
    parser.add_argument("--netlist", required=True, help="Verilog netlist written from the layout database")
    parser.add_argument("--chains", help="scan chain list (for scan and scan-selftest)")
    parser.add_argument("--work", required=True, help="folder for the bench, the file list and the log")
    parser.add_argument("--simulator", help="simulator command line (default: $GATESIM_RUN)")
    parser.add_argument("--fabric-chains", default="15", help="chains that shift on fab_clk")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--swap", default="5:600:900", help="scan-selftest: CHAIN:P:Q, swap SCD of P and Q")
    parser.add_argument("--cut", default="15:40", help="scan-selftest: CHAIN:P, leave SCD of P open")
    parser.add_argument("--exchange", default="9:300", help="scan-selftest: CHAIN:P, exchange flops P and P+1")
    parser.add_argument("--output", default="rec_last", help="reset-selftest: output whose flop loses its reset")
    args = parser.parse_args()
    for path in [args.netlist, args.chains]:
        if path and not Path(path).is_file():
            fail(f"no file {path}")

    if args.command in ("scan", "scan-selftest") and not args.chains:
        fail("--chains is needed")
    if args.command == "scan":
        status, _ = run_scan(args, args.netlist, args.work)
    elif args.command == "scan-selftest":
        status = scan_selftest(args)
    elif args.command == "reset":
        status, _ = run_reset(args, args.netlist, args.work)
    else:
        status = reset_selftest(args)
    sys.exit(status)


if __name__ == "__main__":
    main()
