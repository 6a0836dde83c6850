#!/usr/bin/env python3
"""Excerpts of a sign-off run's timing reports, one text file a mode and corner."""

import argparse
import json
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(text):
    sys.exit(f"timing_excerpts: {text}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def split_paths(text, path):
    """Path blocks of a report_checks output, each with its group and slack."""
    blocks = []
    current = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and current:
            blocks.append(current)
            current = []
        current.append(line)
    if current:
        blocks.append(current)
    paths = []
    for block in blocks:
        group = None
        slack = None
        for line in block:
            if line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if not block[0].startswith("Startpoint:"):
            continue
        if group is None or slack is None:
            fail(f"{path}: a path without a group or a slack, starting '{block[0]}'")
        while block and not block[-1].strip():
            block.pop()
        paths.append({"group": group, "slack": slack, "lines": block})
    if not paths:
        fail(f"{path}: no path found")
    return paths


def group_summary(paths):
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]:
            worst[path["group"]] = path["slack"]
    return [f"  {group:<16} {slack:+.4f} ns" for group, slack in sorted(worst.items(), key=lambda item: item[1])]


def limit_report(path):
    lines = [line.rstrip() for line in read(path).splitlines()]
    kept = []
    for line in lines:
        if not line and (not kept or not kept[-1]):
            continue
        kept.append(line)
    while kept and not kept[-1]:
        kept.pop()
    return kept or ["(empty report)"]


def excerpt(run, report, mode, corner):
    folder = run / "timing" / mode / corner
    if not folder.is_dir():
        fail(f"{folder} is missing")
    suffix = f"/{mode}/{corner}"
    lines = [
        f"Timing excerpt, mode {mode}, corner {corner}",
        f"Cut by scripts/timing_excerpts.py from {folder}",
        f"Sign-off verdict of the run: {report.get('verdict', 'none')}",
    ]
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.endswith((".def", ".odb", ".gds", ".v")):
            lines.append(f"  input {name} sha256 {digest[:16]}")

    lines += ["", "Summary (sign-off items of this mode and corner)"]
    found = 0
    for check in ("slack", "clocks", "electrical"):
        for item in report.get("checks", {}).get(check, {}).get("items", []):
            if item.get("name", "").endswith(suffix):
                lines.append(f"  {item['status']:<5} {check}:{item['name']}  {item.get('text', '')}")
                found += 1
    if not found:
        fail(f"report.json has no slack, clocks or electrical item for {mode} at {corner}")
    for kind in ("setup", "hold"):
        figure = f"{kind}_slack_{mode}_{corner}_ns"
        if figure in report.get("figures", {}):
            lines.append(f"  figure {figure} = {report['figures'][figure]}")

    for kind in ("setup", "hold"):
        path = folder / f"{kind}.rpt"
        paths = split_paths(read(path), path)
        worst = min(paths, key=lambda item: item["slack"])
        lines += ["", f"Worst slack by path group in {kind}.rpt", *group_summary(paths)]
        lines += ["", f"Worst {kind} path (group {worst['group']})", *worst["lines"]]

    for name in ("max_slew", "max_capacitance", "max_fanout"):
        lines += ["", f"{name}.rpt", *limit_report(folder / f"{name}.rpt")]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, holding report.json and timing/")
    parser.add_argument("--out", default="runs/timing")
    parser.add_argument("--corner", action="append", help="corner folder name; default every slow and fast corner")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads(read(run / "report.json"))
    modes = sorted(path.name for path in (run / "timing").glob("*") if path.is_dir())
    if not modes:
        fail(f"{run / 'timing'} holds no mode")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        corners = args.corner or sorted(
            path.name for path in (run / "timing" / mode).glob("*")
            if path.is_dir() and path.name.startswith(("slow", "fast")))
        if not corners:
            fail(f"{run / 'timing' / mode} holds no slow or fast corner")
        for corner in corners:
            target = out / f"{mode}_{corner}.txt"
            target.write_text(excerpt(run, report, mode, corner))
            print(f"wrote {target}")


if __name__ == "__main__":
    main()
