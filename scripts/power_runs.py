#!/usr/bin/env python3
"""Power of the sustained run beside the power-virus run, both simulated on one netlist."""

# Method
# Each run is simulated on the netlist written from the layout, with the kit's cell and SRAM models,
# so that scan muxes, clock gates, buffers and the clock tree toggle as built. Its activity is counted
# over its own window alone, because both runs first spend about 400 us loading the calibration over
# the host bus. Every pin then gets its net's toggle density and duty, and the power engine that
# sign-off uses reports both runs from the same layout, parasitics and typical corner. Only the
# activity differs between the two reports, so their ratio is the ratio of the workloads.
# Glitches are not counted, because the simulation has no cell delays.
#
# The router's own power report gives about a sixth less for the same activity. For the scan flop,
# the one sequential cell, it takes the clock pin's unconditioned internal_power group alone, where
# sign-off's engine adds that group to the groups whose when conditions hold. We follow sign-off,
# which judges the grid on its figure.

import argparse
import json
import os
import re
import shlex
import shutil
import string
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
PROBE = ROOT / "scripts" / "power_runs.sv"
REPORT_SCRIPT = ROOT / "scripts" / "power_runs.tcl"

# The virus window is the bench's own, from the first BIST start to the last camera beat. The sustained
# run prints none, so the probe's first and last accepted camera beats bound its frames.
RUNS = {
    "sustained": ("+test=sustained", "beats_start_ns", "beats_end_ns"),
    "virus": ("+test=virus", "virus_start_ns", "virus_end_ns"),
}
SCOPE = ("dwa_tb", "dut")
# Sign-off asks for the activity of 95% of the pins, and so do we.
ANNOTATED_MIN_PCT = 95.0

# SRAM groups by the path of their macros, in the order of the plan's memory table
SRAM_GROUPS = (
    ("line buffer", r"^(u_label\.(g_table\[\d+\]|u_queue)|u_runs\.u_prev)\.", 6),
    ("dark and gain", r"^u_cal\.g_macro\[\d+\]\.", 5),
    ("label moments", r"^u_moment\.g_mem\[\d+\]\.", 6),
    ("label equivalence", r"^u_label\.u_eq\.", 1),
    ("trajectory sums", r"^u_traj\.g_macro\[\d+\]\.", 4),
    ("compensation", r"^u_map\.", 1),
)
# The specification's power virus accesses every SRAM in every cycle.
ACCESS_AIM = 1.0
# Logic groups by the top-level instance that holds them
LOGIC_GROUPS = {
    "g_lane": "lanes", "u_feed": "lanes",
    "u_runs": "labeler", "u_run_slice": "labeler", "u_label": "labeler",
    "u_moment": "moment store",
    "u_wave_west": "pass-through bus", "u_wave_east": "pass-through bus",
}
GROUP_ORDER = ["clock", "lanes", "labeler", "moment store"] + [f"SRAM {name}" for name, _, _ in SRAM_GROUPS] + \
              ["pass-through bus", "rest"]


class CheckFailed(Exception):
    def __init__(self, kind, message):
        super().__init__(f"{kind}: {message}")
        self.kind = kind


def tool_command(variable):
    words = shlex.split(os.environ.get(variable, ""))
    if not words:
        sys.exit(f"power_runs: {variable} is not set (tools/tools.mk defines it)")
    return words


def run_logged(command, log, env=None):
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, env=env)
    return result.returncode, time.time() - start


def write_netlist(db, out):
    netlist = out / f"{Path(db).stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {{{Path(db).resolve()}}}\nwrite_verilog {{{netlist}}}\n")
    status, _ = run_logged(tool_command("POWER_RUN") + [str(script)], out / "write_netlist.log")
    if status != 0 or not netlist.is_file():
        sys.exit(f"power_runs: no netlist could be written from {db} ({out / 'write_netlist.log'})")
    return netlist


# Simulation

def sim_files(netlist):
    design = json.loads(DESIGN.read_text())
    if "PDK_ROOT" not in os.environ:
        sys.exit("power_runs: PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    files = [netlist, cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    files += [srams / f"{macro}.v" for macro in design["macros"]]
    files += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [ROOT / name for name in design["bench"]["files"]]
    files.append(PROBE)
    return [str(file) for file in files], float(design["clocks"][0]["period_ns"])


def figures(log):
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = match.group(2)
    return found


def bench_failure(log):
    match = re.search(r"^.*BENCH FAIL.*$", Path(log).read_text(errors="replace"), re.M)
    return match.group(0).strip() if match else None


def simulate(name, netlist, out):
    """The whole run for its window, then the run again up to the window's end for its activity."""
    plusarg, start_figure, end_figure = RUNS[name]
    files, period = sim_files(netlist)
    command = tool_command("POWER_SIM") + files + [plusarg, f"+period_ns={period:g}"]

    full_log = out / f"{name}_run.log"
    status, full_seconds = run_logged(command, full_log)
    if status != 0 or "BENCH PASS" not in full_log.read_text(errors="replace") or bench_failure(full_log):
        raise CheckFailed("run", f"{name} does not pass on the netlist (exit {status}, {full_log})")
    found = figures(full_log)
    window = {}
    for key, figure in (("start_ns", start_figure), ("end_ns", end_figure)):
        try:
            window[key] = float(found[figure])
        except (KeyError, ValueError):
            raise CheckFailed("window", f"{name} prints no FIGURE {figure} ({full_log})")
    if not 0 <= window["start_ns"] < window["end_ns"]:
        raise CheckFailed("window", f"{name} window {window['start_ns']:g} to {window['end_ns']:g} ns is empty")

    # The figures are rounded to whole nanoseconds, and the virus ends on a fabric clock edge, so the
    # activity runs one nanosecond past the end. That is one part in 10^5 of either window.
    activity = out / f"{name}_nets.saif"
    fields = {"file": activity, "scope": ".".join(SCOPE),
              "from_ps": round(window["start_ns"] * 1000), "to_ps": round((window["end_ns"] + 1) * 1000)}
    options = string.Template(os.environ.get("POWER_ACTIVITY", "")).substitute(fields)
    if not options.strip():
        sys.exit("power_runs: POWER_ACTIVITY is not set (tools/tools.mk defines it)")
    activity.unlink(missing_ok=True)
    window_log = out / f"{name}_activity.log"
    counted = [f"+access_from_ns={window['start_ns']:g}", f"+access_to_ns={window['end_ns']:g}"]
    _, window_seconds = run_logged(command + counted + shlex.split(options), window_log)

    # This run is stopped at the window's end, so its exit status says nothing. It must not fail,
    # the virus must print the same end as before, and the activity must cover the window.
    failure = bench_failure(window_log)
    if failure:
        raise CheckFailed("run", f"{name} fails in its activity run: {failure}")
    if name == "virus" and figures(window_log).get(end_figure) != found[end_figure]:
        raise CheckFailed("window", f"the activity run of {name} did not reach {end_figure} {found[end_figure]}")
    covered = duration_ps(read_net_activity(activity)[0]) if activity.is_file() else 0
    if abs(covered - (fields["to_ps"] - fields["from_ps"])) > period * 1000:
        raise CheckFailed("window", f"the activity of {name} covers {covered / 1000:.0f} ns of its "
                                    f"{window['end_ns'] - window['start_ns']:.0f} ns window")
    return window, {"run_s": round(full_seconds, 1), "activity_s": round(window_seconds, 1),
                    "access": access_rates(window_log)}


def access_rates(log):
    """Accesses of each SRAM group over the window, from the counters bound into every macro."""
    text = Path(log).read_text(errors="replace")
    cycles = re.search(r"^ACCESS_CYCLES (\d+)$", text, re.M)
    if not cycles or not int(cycles.group(1)):
        raise CheckFailed("access", f"no core cycles counted over the window ({log})")
    cycles = int(cycles.group(1))
    groups = {name: {"macros": 0, "port_a": 0, "port_b": 0, "cycles_with_access": 0} for name, _, _ in SRAM_GROUPS}
    for path, port_a, port_b, both in re.findall(r"^ACCESS (\S+(?: \S+)*?) (\d+) (\d+) (\d+)$", text, re.M):
        plain = re.sub(r"\\| ", "", path)
        plain = re.sub(r"^dwa_tb\.dut\.", "", plain)
        for name, pattern, _ in SRAM_GROUPS:
            if re.match(pattern, plain):
                group = groups[name]
                group["macros"] += 1
                group["port_a"] += int(port_a)
                group["port_b"] += int(port_b)
                group["cycles_with_access"] += int(both)
                break
        else:
            raise CheckFailed("access", f"a macro of no SRAM group: {path}")
    for name, _, count in SRAM_GROUPS:
        group = groups[name]
        if group["macros"] != count:
            raise CheckFailed("access", f"{name}: {group['macros']} macros counted, the plan has {count} ({log})")
        group["rate"] = group["cycles_with_access"] / (count * cycles)
        group["ports_rate"] = (group["port_a"] + group["port_b"]) / (count * cycles)
    return {"cycles": cycles, "groups": groups}


# Netlist connections

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]=]")


class Netlist:
    """Pins of every cell of a flat netlist as the router writes it, each bit with its net."""

    def __init__(self, path):
        self.ports = []
        self.vectors = {}
        self.aliases = {}
        self.pins = {}
        self.cells = {}
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0
        while position < len(tokens):
            if tokens[position] == "endmodule":
                position += 1
                continue
            end = position
            depth = 0
            while tokens[end] != ";" or depth:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
            self.statement(tokens[position:end])
            position = end + 1

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    @staticmethod
    def span(high, low):
        return list(range(high, low - 1, -1) if high >= low else range(high, low + 1))

    def statement(self, words):
        if not words or words[0] == "module":
            return
        if words[0] in ("input", "output", "inout", "wire"):
            names = words[1:]
            bits = None
            if names[0] == "[":
                bits = self.span(int(names[1]), int(names[3]))
                names = names[5:]
            for name in (self.plain(word) for word in names if word != ","):
                if bits is not None:
                    self.vectors[name] = bits
                if words[0] != "wire":
                    self.ports += [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            return
        if words[0] == "assign":
            equals = words.index("=")
            for left, right in zip(self.bits(words[1:equals]), self.bits(words[equals + 1:])):
                self.aliases[left] = right
                self.aliases[right] = left
            return

        instance = self.plain(words[1])
        self.cells[instance] = words[0]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            close = index + 3
            depth = 1
            while depth:
                depth += words[close] == "("
                depth -= words[close] == ")"
                close += 1
            expression = words[index + 3:close - 1]
            if expression:
                bits = self.bits(expression)
                if len(bits) == 1 and expression[0] != "{":
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = close
        self.pins[instance] = pins

    def bits(self, words):
        """Nets of an expression, most significant first; a constant bit is '0' or '1'."""
        if words[0] == "{":
            found = []
            depth, start = 0, 1
            for index, word in enumerate(words[1:], 1):
                depth += word in ("(", "{", "[")
                depth -= word in (")", "}", "]")
                if depth < 0 or (word == "," and depth == 0):
                    found += self.bits(words[start:index])
                    start = index + 1
            return found
        if "'" in words[0]:
            width, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), base))[2:]
            return list(digits.zfill(int(width))[-int(width):])
        name = self.plain(words[0])
        if len(words) >= 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) >= 6 and words[1] == "[" and words[3] == ":":
            return [f"{name}[{bit}]" for bit in self.span(int(words[2]), int(words[4]))]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]


# Activity from nets to pins

def tcl_name(name):
    """A pin or port name as get_pins takes it: brackets in an instance name are escaped, a bus bit's are not."""
    instance, slash, pin = name.rpartition("/")
    return (re.sub(r"([\[\]\\])", r"\\\1", instance) + slash + pin) if slash else name


def read_net_activity(path):
    """Records of the nets right under the scope, by plain name, and the file's time fields."""
    header = {}
    records = {}
    stack = []
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            stack.append(re.sub(r"\\(.)", r"\1", line.split(None, 1)[1]))
        elif line.startswith("(NET"):
            stack.append("(NET")
        elif line == ")":
            if stack:
                stack.pop()
        elif line.startswith("(TIMESCALE") or line.startswith("(DURATION"):
            header[line[1:].split()[0]] = line
        elif tuple(stack) == (*SCOPE, "(NET") and line.startswith("("):
            name, record = line[1:].split(" (", 1)
            records[re.sub(r"\\(.)", r"\1", name)] = "(" + record
    return header, records


def duration_ps(header):
    scale = re.match(r"\(TIMESCALE +(\d+) *(\w+)\)", header.get("TIMESCALE", ""))
    duration = re.match(r"\(DURATION +(\d+)\)", header.get("DURATION", ""))
    if not scale or not duration:
        return 0
    unit = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}.get(scale.group(2), 0.0)
    return int(duration.group(1)) * int(scale.group(1)) * unit


def pin_activity(netlist, net_file, pin_file):
    """Each net's toggle density and duty given to every pin on it, as commands of the power script.

    The simulator writes each net once, under the netlist's name for it, and folds the cells'
    ports into those nets, so without this step only the block's ports would be annotated."""
    header, records = read_net_activity(net_file)
    if "DURATION" not in header or not records or not duration_ps(header):
        raise CheckFailed("activity", f"{net_file} holds no activity under {'/'.join(SCOPE)}")
    seconds = duration_ps(header) * 1e-12
    values = {}

    def activity(net):
        if net in ("0", "1"):
            return (0.0, float(net))
        if net not in values:
            record = records.get(net) or records.get(netlist.aliases.get(net, ""))
            if record is None:
                values[net] = None
            else:
                times = {key: int(count) for key, count in re.findall(r"\((T0|T1|TX|TC) (\d+)\)", record)}
                known = times.get("T0", 0) + times.get("T1", 0)
                values[net] = (times.get("TC", 0) / seconds, times.get("T1", 0) / known if known else 0.0)
        return values[net]

    lines = []
    for port in netlist.ports:
        if activity(port):
            lines.append("port_activity {%s} %.6g %.6g" % (tcl_name(port), *activity(port)))
    pins = 0
    missing = set()
    for instance, connections in netlist.pins.items():
        for pin, net in connections.items():
            if activity(net):
                lines.append("pin_activity {%s} %.6g %.6g" % (tcl_name(f"{instance}/{pin}"), *activity(net)))
                pins += 1
            else:
                missing.add(net)
    Path(pin_file).write_text("\n".join(lines) + "\n")
    unknown = sum(1 for value in records.values() if "(T0 0) (T1 0)" in value)
    return {"nets": len(records), "pins": pins, "nets_missing": len(missing), "nets_unknown": unknown}


# Power

def report_power(name, activity, args, out):
    instances = out / f"{name}_instances.tsv"
    instances.unlink(missing_ok=True)
    env = dict(os.environ, POWER_DEF=str(Path(args.def_file).resolve()),
               POWER_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
               POWER_ACTIVITY_FILE=str(Path(activity).resolve()), POWER_INSTANCES=str(instances))
    log = out / f"{name}_power.log"
    status, seconds = run_logged(tool_command("POWER_REPORT_RUN") + [str(REPORT_SCRIPT)], log, env)
    text = log.read_text(errors="replace")
    counts = re.search(r"^activity pins (\d+) annotated (\d+) missing (\d+)$", text, re.M)
    total = re.search(r"^Total" + r" +([-+.\de]+)" * 4, text, re.M)
    if status != 0 or not counts or not total or "instances written" not in text or not instances.is_file():
        raise CheckFailed("parse", f"the power report of {name} is missing (exit {status}, {log})")
    pins, annotated, missing = (int(value) for value in counts.groups())
    result = {"power_s": round(seconds, 1), "design_pins": pins, "pins_annotated": annotated, "pins_missing": missing,
              "annotated_pct": 100.0 * annotated / pins if pins else 0.0}
    for key, value in zip(("internal", "switching", "leakage", "total"), total.groups()):
        result[f"{key}_mw"] = float(value) * 1e3
    for kind in ("Sequential", "Combinational", "Clock", "Macro"):
        row = re.search(rf"^{kind}" + r" +([-+.\de]+)" * 4, text, re.M)
        if not row:
            raise CheckFailed("parse", f"the power report of {name} has no {kind} row ({log})")
        result[f"{kind.lower()}_mw"] = float(row.group(4)) * 1e3
    return result


# Groups

OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT\[\d+\])$")
CLOCK_PIN = re.compile(r"^(CLK|[AB]_CLK|[AB]_BIST_CLK)$")


def instance_groups(netlist):
    """Group of every instance: its top-level instance's, or for the router's and synthesis's own
    cells at the top, the clock tree when it leads to a clock pin, else the group that it drives."""
    drivers = {}
    sinks = {}
    for instance, connections in netlist.pins.items():
        for pin, net in connections.items():
            if OUTPUT_PIN.match(pin):
                drivers[net] = instance
            else:
                sinks.setdefault(net, []).append((instance, pin))

    # clock tree: back from every clock pin through buffers, inverters and clock gates
    clock = set()
    pending = [net for instance, connections in netlist.pins.items()
               for pin, net in connections.items() if CLOCK_PIN.match(pin)]
    while pending:
        instance = drivers.get(pending.pop())
        if instance is None or instance in clock or "." in instance and "slgcp" not in netlist.cells[instance]:
            continue
        clock.add(instance)
        for pin, net in netlist.pins[instance].items():
            if not OUTPUT_PIN.match(pin) and (pin == "CLK" or "slgcp" not in netlist.cells[instance]):
                pending.append(net)

    groups = {}
    for instance in netlist.pins:
        plain = re.sub(r"\\", "", instance)
        if instance in clock or "slgcp" in netlist.cells[instance]:
            groups[instance] = "clock"
        elif "." in plain:
            for sram, pattern, _ in SRAM_GROUPS:
                if plain.endswith(".u_macro") and re.match(pattern, plain):
                    groups[instance] = f"SRAM {sram}"
                    break
            else:
                top = re.sub(r"\[.*$", "", plain.split(".")[0])
                groups[instance] = LOGIC_GROUPS.get(top, "rest")

    # logic of a store keeps the store's group, not its macros'
    def logic_group(instance):
        group = groups.get(instance)
        if group and group.startswith("SRAM "):
            top = re.sub(r"\[.*$", "", instance.split(".")[0])
            return LOGIC_GROUPS.get(top, "rest")
        return group

    unplaced = [instance for instance in netlist.pins if instance not in groups]
    while unplaced:
        left = []
        for instance in unplaced:
            found = {}
            for pin, net in netlist.pins[instance].items():
                if OUTPUT_PIN.match(pin):
                    for sink, _ in sinks.get(net, []):
                        group = logic_group(sink)
                        if group and group != "clock":
                            found[group] = found.get(group, 0) + 1
            if found:
                groups[instance] = max(found, key=lambda group: (found[group], -GROUP_ORDER.index(group)))
            else:
                left.append(instance)
        if len(left) == len(unplaced):
            for instance in left:
                groups[instance] = "rest"
            break
        unplaced = left
    return groups


def group_power(groups, instances):
    power = {group: 0.0 for group in GROUP_ORDER}
    for line in Path(instances).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckFailed("parse", f"{instances}: unparsed line {line[:80]!r}")
        power[groups.get(fields[0], "rest")] += float(fields[5]) * 1e3
    return power


# Check and table

def check(results):
    for name in RUNS:
        if name not in results:
            raise CheckFailed("run", f"{name} has no result")
        window = results[name].get("window", {})
        if not 0 <= window.get("start_ns", -1) < window.get("end_ns", -1):
            raise CheckFailed("window", f"{name} has no window")
        for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw", "annotated_pct"):
            if not isinstance(results[name].get(key), float):
                raise CheckFailed("parse", f"{name} has no {key}")
        if results[name]["annotated_pct"] < ANNOTATED_MIN_PCT:
            raise CheckFailed("annotation", f"{name} gives activity to {results[name]['annotated_pct']:.1f}% of the pins, "
                                            f"below {ANNOTATED_MIN_PCT:g}%")
        groups = results[name].get("groups", {})
        if set(groups) != set(GROUP_ORDER) or abs(sum(groups.values()) - results[name]["total_mw"]) > 0.01 * results[name]["total_mw"]:
            raise CheckFailed("groups", f"{name}: the groups add up to {sum(groups.values()):.2f} mW, "
                                        f"the total is {results[name]['total_mw']:.2f} mW")
        if not results[name].get("access", {}).get("cycles"):
            raise CheckFailed("access", f"{name} has no SRAM access counts")
    virus, sustained = results["virus"]["total_mw"], results["sustained"]["total_mw"]
    if not virus > sustained:
        raise CheckFailed("order", f"virus {virus:.2f} mW is not above sustained {sustained:.2f} mW")


def table(results, args):
    sustained = results["sustained"]["total_mw"]
    lines = [f"layout      {args.def_file}", f"netlist     {args.netlist}",
             f"parasitics  {args.spef or 'estimated from the placement'}", "corner      typical, 1.20 V, 25 C", "",
             f"{'run':<10} {'window ns':>15} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} "
             f"{'ratio':>6} {'annotated':>9}"]
    for name in RUNS:
        result = results[name]
        window = f"{result['window']['start_ns']:.0f}-{result['window']['end_ns']:.0f}"
        lines.append(f"{name:<10} {window:>15} {result['internal_mw']:9.2f} {result['switching_mw']:9.2f} "
                     f"{result['leakage_mw']:9.3f} {result['total_mw']:9.2f} {result['total_mw'] / sustained:6.2f} "
                     f"{result['annotated_pct']:8.1f}%")
    lines += ["", f"{'kind, mW':<22}" + "".join(f"{name:>11}" for name in RUNS)]
    for kind in ("clock", "sequential", "combinational", "macro"):
        lines.append(f"{kind:<22}" + "".join(f"{results[name][kind + '_mw']:11.2f}" for name in RUNS))
    lines += ["", f"{'group, mW':<26}" + "".join(f"{name:>11}" for name in RUNS) + f"{'ratio':>10}"]
    for group in GROUP_ORDER:
        values = [results[name]["groups"][group] for name in RUNS]
        ratio = f"{values[1] / values[0]:10.2f}" if values[0] > 0 else f"{'-':>10}"
        lines.append(f"{group:<26}" + "".join(f"{value:11.2f}" for value in values) + ratio)
    lines += ["", "SRAM accesses over each window, counted at the macros' enables: accesses / (macros x cycles)",
              f"{'group':<20} {'macros':>6} {'aim':>5}" + "".join(f"{name + ' any':>15}{name + ' ports':>17}" for name in RUNS)]
    for group, _, count in SRAM_GROUPS:
        row = f"{group:<20} {count:6d} {ACCESS_AIM:5.2f}"
        for name in RUNS:
            counted = results[name]["access"]["groups"][group]
            row += f"{counted['rate']:15.3f}{counted['ports_rate']:17.3f}"
        lines.append(row)
    lines += ["",
              "The ratio is each run's total over the sustained run's total. A macro counts once a cycle under",
              "'any' when a port reads or writes; 'ports' adds the reads and writes of both ports of a two-port",
              "macro. Cycles: " + ", ".join(f"{results[name]['access']['cycles']} core cycles in the {name} window" for name in RUNS) + ".",
              "Nets that stay unknown through the whole window count as still: "
              + ", ".join(f"{results[name]['nets_unknown']} of {results[name]['nets']} in the {name} run" for name in RUNS) + "."]
    return "\n".join(lines) + "\n"


def measure(args, out):
    results = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(simulate, name, Path(args.netlist).resolve(), out) for name in RUNS}
        for name, job in jobs.items():
            window, seconds = job.result()
            results[name] = {"window": window, **seconds}
    netlist = Netlist(args.netlist)
    groups = instance_groups(netlist)
    for name in RUNS:
        results[name].update(pin_activity(netlist, out / f"{name}_nets.saif", out / f"{name}_activity.tcl"))
        results[name].update(report_power(name, out / f"{name}_activity.tcl", args, out))
        results[name]["groups"] = group_power(groups, out / f"{name}_instances.tsv")
    return results


def selftest(args, out):
    """Bad inputs that the check must refuse, each for its own reason."""
    saved = out / "power_runs.json"
    needed = [out / f"{name}{suffix}" for name in RUNS for suffix in ("_activity.tcl", "_nets.saif")]
    if not saved.is_file() or not all(file.is_file() for file in needed):
        sys.exit(f"power_runs: the selftest needs the results and activity files of a whole run in {out}")
    netlist = Netlist(args.netlist)

    def empty_activity(results):
        empty = out / "selftest_empty_nets.saif"
        empty.write_text("")
        results["virus"].update(pin_activity(netlist, empty, out / "selftest_empty.tcl"))
        results["virus"].update(report_power("selftest_empty_virus", out / "selftest_empty.tcl", args, out))

    def port_activity(results):
        ports = out / "selftest_ports.tcl"
        ports.write_text("".join(line + "\n" for line in (out / "virus_activity.tcl").read_text().splitlines()
                                 if line.startswith("port_activity")))
        results["virus"].update(report_power("selftest_ports_virus", ports, args, out))

    def swapped_windows(results):
        results["virus"]["window"], results["sustained"]["window"] = results["sustained"]["window"], results["virus"]["window"]
        results["virus"].update(report_power("selftest_swapped_virus", out / "sustained_activity.tcl", args, out))
        results["sustained"].update(report_power("selftest_swapped_sustained", out / "virus_activity.tcl", args, out))
        groups = instance_groups(netlist)
        for name in RUNS:
            results[name]["groups"] = group_power(groups, out / f"selftest_swapped_{name}_instances.tsv")

    def lost_groups(results):
        results["virus"]["groups"]["SRAM label moments"] = 0.0

    cases = [("an empty activity file for the virus", empty_activity, "activity"),
             ("the virus's activity on the block's ports alone", port_activity, "annotation"),
             ("the two runs' windows and activities swapped", swapped_windows, "order"),
             ("the moment SRAMs left out of the virus's groups", lost_groups, "groups")]
    passed = 0
    for label, spoil, expected in cases:
        results = json.loads(saved.read_text())
        try:
            spoil(results)
            check(results)
            print(f"selftest: {label}: the check passed, but it must fail")
        except CheckFailed as failure:
            if failure.kind == expected:
                print(f"selftest: {label}: refused as expected, {failure}")
                passed += 1
            else:
                print(f"selftest: {label}: refused, but not for {expected}: {failure}")
    print(f"{passed} passed, {len(cases) - passed} failed")
    return passed == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="layout database")
    parser.add_argument("--def", dest="def_file", default="", help="the same layout as DEF; by default beside the database")
    parser.add_argument("--netlist", default="", help="netlist of that database; written from it when not given")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them wires are estimated from the placement")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--selftest", action="store_true", help="feed the check bad inputs; passes only if it refuses each")
    args = parser.parse_args()
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    args.def_file = args.def_file or str(Path(args.db).with_suffix(".def"))
    for path in (args.db, args.def_file, args.netlist, args.spef):
        if path and not Path(path).exists():
            sys.exit(f"power_runs: {path} does not exist")

    # The selftest reads the copies that the last whole run left.
    if args.selftest:
        for key in ("db", "def_file", "netlist", "spef"):
            if getattr(args, key):
                setattr(args, key, str(out / "inputs" / Path(getattr(args, key)).name))
        args.netlist = args.netlist or str(out / "inputs" / f"{Path(args.db).stem}.v")
        sys.exit(0 if selftest(args, out) else 1)

    start = time.time()
    for stale in ("power_runs.txt", "power_runs.json"):
        (out / stale).unlink(missing_ok=True)
    # The flow may rewrite a stage while this runs, so the inputs are copied first and only the
    # copies are read. A netlist is written from the copied database when none is given.
    inputs = out / "inputs"
    inputs.mkdir(exist_ok=True)
    shown = dict(vars(args))
    for key in ("db", "def_file", "netlist", "spef"):
        if getattr(args, key):
            copy = inputs / Path(getattr(args, key)).name
            shutil.copyfile(getattr(args, key), copy)
            setattr(args, key, str(copy))
    if not args.netlist:
        args.netlist = str(write_netlist(args.db, inputs))
        shown["netlist"] = f"written from {shown['db']}"
    try:
        results = measure(args, out)
        (out / "power_runs.json").write_text(json.dumps(results, indent=1) + "\n")
        check(results)
    except CheckFailed as failure:
        print(f"POWER FAIL {failure}")
        sys.exit(1)
    text = table(results, argparse.Namespace(**shown))
    (out / "power_runs.txt").write_text(text)
    print(text, end="")
    print(f"POWER PASS in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
