#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup and hold paths of a sign-off run
# ============================================================================

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def unit_of(name):
    """The unit of an instance, pin or port, as the specification names it."""
    name = name.replace("\\", "")
    if "/" not in name:
        return f"port {name}"
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        unit = parts[1].split(".")[-1]
        return unit
    if parts[0].startswith("u_pad_"):
        return f"pad {parts[0][6:]}"
    return parts[0]


def register_of(name):
    name = name.replace("\\", "")
    if name.endswith("/u_macro"):
        return "SRAM"
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    return name.split("/", 2)[-1] if name.startswith("u_core/") else name


def parse(path):
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        check = next((line for line in lines[1:6] if line.strip().startswith("(")), "").strip()
        group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
        slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
        if slack is None:
            sys.exit(f"worst paths: a path in {path} has no slack")

        # Launch half: clock edge, clock pins, data path up to the arrival
        arrival_index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch = lines[:arrival_index]
        capture = lines[arrival_index + 1:]
        launch_edge = next((float(m.group(2)) for m in map(EDGE.match, launch) if m), 0.0)
        rows = [m for m in map(ROW.match, launch) if m]
        start_pin = next((i for i, m in enumerate(rows) if m.group(7).startswith(start + "/")), None)
        if start_pin is None:
            launch_latency = None
            data_rows = [m for m in rows if m.group(8) not in ("in",)]
        else:
            launch_latency = float(rows[start_pin].group(5)) - launch_edge
            data_rows = rows[start_pin + 1:]
        first_time = float(rows[start_pin].group(5)) if start_pin is not None else launch_edge
        cell_delay = sum(float(m.group(4)) for m in data_rows if m.group(1) is not None)
        wire_delay = sum(float(m.group(4)) for m in data_rows if m.group(1) is None)
        data_delay = float(data_rows[-1].group(5)) - first_time if data_rows else 0.0
        stages = sum(1 for m in data_rows if m.group(1) is not None)
        sram = any(m.group(8).startswith("RM_IHPSG13") for m in data_rows if m.group(1) is not None)
        sram_delay = sum(float(m.group(4)) for m in data_rows
                         if m.group(1) is not None and m.group(8).startswith("RM_IHPSG13"))

        # Capture half: the clock arrival at the end register
        capture_edge = next((float(m.group(2)) for m in map(EDGE.match, capture) if m), None)
        capture_rows = [m for m in map(ROW.match, capture) if m]
        end_pins = [m for m in capture_rows if m.group(7).startswith(end + "/")]
        capture_latency = (float(end_pins[-1].group(5)) - capture_edge
                           if end_pins and capture_edge is not None else None)
        paths.append(dict(start=start, end=end, check=check, group=group, slack=slack,
                          launch_latency=launch_latency, capture_latency=capture_latency,
                          data=data_delay, cells=cell_delay, wires=wire_delay, stages=stages,
                          sram=sram, sram_delay=sram_delay))
    return paths


def limit(path, side):
    skew = None
    if path["launch_latency"] is not None and path["capture_latency"] is not None:
        skew = path["capture_latency"] - path["launch_latency"]
    if side == "setup":
        if path["sram"]:
            return f"SRAM access {path['sram_delay']:.2f} ns"
        if path["launch_latency"] is None or path["capture_latency"] is None:
            return f"port budget, {path['stages']} cells {path['cells']:.2f} ns"
        if path["wires"] > 0.3 * path["data"]:
            return f"wire {path['wires']:.2f} of {path['data']:.2f} ns"
        return f"cells, {path['stages']} stages {path['cells']:.2f} ns"
    if skew is not None and skew > 0.5 * path["data"]:
        return f"clock arrival, capture {skew:+.2f} ns late"
    return f"short data path {path['data']:.2f} ns"


def table(caption, paths, side):
    header = ["Slack", "Start (unit)", "End (unit)", "Data ns", "Launch ns", "Capture ns", "Limited by"]
    rows = []
    for path in paths:
        rows.append([f"{path['slack']:.3f}",
                     f"{register_of(path['start'])} ({unit_of(path['start'])})",
                     f"{register_of(path['end'])} ({unit_of(path['end'])})",
                     f"{path['data']:.2f}",
                     "-" if path["launch_latency"] is None else f"{path['launch_latency']:.2f}",
                     "-" if path["capture_latency"] is None else f"{path['capture_latency']:.2f}",
                     limit(path, side)])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule] + [line(r) for r in rows] + [rule, ""])


parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, type=pathlib.Path, help="the sign-off run's timing folder")
parser.add_argument("--part", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--count", type=int, default=5)
args = parser.parse_args()

sections = [("setup", "func", "slow"), ("setup", "shift", "slow"), ("hold", "func", "fast"), ("hold", "shift", "fast")]
out = []
for side, mode, corner in sections:
    folders = sorted((args.timing / mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        sys.exit(f"worst paths: no single {corner} corner in {args.timing / mode}")
    report = folders[0] / f"{side}.rpt"
    if not report.is_file():
        sys.exit(f"worst paths: {report} is missing")
    paths = [p for p in parse(report) if "recovery" not in p["check"] and "removal" not in p["check"]
             and p["group"] != "asynchronous"]
    if len(paths) < args.count:
        sys.exit(f"worst paths: {report} holds only {len(paths)} {side} paths")
    paths.sort(key=lambda p: p["slack"])
    out.append(table(f"{args.part}, five worst {side} paths, {mode} mode, {corner} corner, run {args.run}",
                     paths[:args.count], side))
print("\n".join(out))
