#!/usr/bin/env python3
# ============================================================================
# bus_table.py  RST tables of the routed long buses
# ============================================================================

import argparse
import csv
import subprocess
import sys
from collections import OrderedDict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width)
                                             for cell, width in zip(cells, widths))).rstrip()
    text = [f".. table:: {caption}", "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def unit_name(units):
    names = units.split()
    if len(names) > 3:
        return f"{len(names)} units"
    return ", ".join(name.split("/")[-1] for name in names)


def station(row):
    if row is None or int(row["count"]) == 0:
        return "pads"
    return (f"{row['count']} in {unit_name(row['name'])} "
            f"({float(row['x_um']):.0f}, {float(row['y_um']):.0f})")


def commit_name():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        # The generated tables are outputs, so a table written earlier in
        # the same run does not count as a change to the sources.
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  ":!doc/bus_routed*.rst", ":!doc/spares*.rst"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        sys.exit("bus table: no git commit to name")
    return commit + (" with uncommitted changes" if changed else "")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

buses = OrderedDict()
with open(args.csv, newline="") as source:
    for row in csv.DictReader(source):
        bus = buses.setdefault(row["bus"], {"layers": {}, "stages": OrderedDict(),
                                            "repeaters": [], "crossings": []})
        item = row["item"]
        if item == "layer":
            bus["layers"][row["layer"]] = float(row["value"])
        elif item in ("launch", "capture", "slack"):
            bus["stages"].setdefault(row["stage"], {})[item] = row
        elif item == "repeater":
            bus["repeaters"].append(row)
        elif item == "crossing":
            bus["crossings"].append(row)
        elif item in ("nets", "verdict"):
            bus[item] = row
        else:
            sys.exit(f"bus table: unknown item {item!r} in {args.csv}")

if not buses or any("verdict" not in bus or "nets" not in bus for bus in buses.values()):
    sys.exit(f"bus table: {args.csv} is incomplete")

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

layer_rows = []
for name, bus in buses.items():
    top = sum(length for layer, length in bus["layers"].items() if layer.startswith("TopMetal"))
    cells = [f"{bus['layers'].get(layer, 0.0):.0f}" for layer in METALS] + [f"{top:.0f}"]
    layer_rows.append([name, bus["nets"]["count"]] + cells + [f"{float(bus['nets']['value']):.0f}"])

stage_rows = []
for name, bus in buses.items():
    for stage, items in bus["stages"].items():
        slack = items["slack"]
        stage_rows.append([name, stage, station(items.get("launch")), station(items.get("capture")),
                           slack["value"] or "none", slack["verdict"]])
        name = ""

repeater_rows = []
for name, bus in buses.items():
    repeaters = bus["repeaters"]
    total = sum(int(row["count"]) for row in repeaters)
    repaired = sum(int(row["value"]) for row in repeaters)
    masters = ", ".join(f"{row['count']} {row['name']}" for row in repeaters) or "none"
    repeater_rows.append([name, total, repaired, masters])

crossing_rows = []
for name, bus in buses.items():
    for row in bus["crossings"]:
        crossing_rows.append([name, row["name"].split("/")[1], row["layer"], row["count"],
                              f"{float(row['value']):.1f}", row["depth_um"]])

margin = float(next(iter(buses.values()))["verdict"]["value"])
failed = [name for name, bus in buses.items() if bus["verdict"]["verdict"] != "pass"]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

text = [
    ".. " + "=" * 76,
    ".. bus_routed.rst  Routed long buses of one run",
    ".. " + "=" * 76,
    "..",
    f".. Generated by ``{args.command}`` (scripts/bus_table.py)",
    f".. from run {args.run} at commit {commit_name()}.",
    ".. Edits are lost when it is regenerated.",
    "",
    f"The tables below were read from the routed database of run {args.run}. A bus",
    "net is every net from a launching register (or input pad) through its",
    "buffers, delay cells and repair inverters to the first logic or register",
    "input, where the tree reaches the capturing registers or leaves its unit.",
    "Scan inputs are not followed, but a net that also feeds the scan chain",
    "counts with its whole length.",
    "",
    "The routed wire length of each bus is given below in um, by layer.",
    "",
    simple_table(f"Routed layer use, run {args.run}",
                 ["Bus", "Nets"] + METALS + ["TopMetal", "Total"], layer_rows),
    "The stations of each stage are given below as the number of registers, their",
    "unit and their mean position in um from the core's lower left corner. The",
    f"slack is the worst path of the stage at the slow corner with extracted",
    f"parasitics, against a bar of {margin:.3f} ns.",
    "",
    simple_table(f"Stations and stage slack, run {args.run}",
                 ["Bus", "Stage", "Launch", "Capture", "Slack (ns)", "Verdict"], stage_rows),
    "The repeaters on the bus nets are counted below by cell, together with the",
    "number that timing repair inserted.",
    "",
    simple_table(f"Repeaters, run {args.run}",
                 ["Bus", "Repeaters", "By repair", "Cells"], repeater_rows),
]
if crossing_rows:
    text += [
        "The bus wires that reach into an SRAM footprint are listed below, with the",
        "number of segments and vias, their length inside and the deepest reach of",
        "a wire edge past the macro outline.",
        "",
        simple_table(f"Bus wires over SRAMs, run {args.run}",
                     ["Bus", "SRAM", "Layer", "Shapes", "Length (um)", "Depth (um)"], crossing_rows),
    ]
else:
    text += ["No bus wire lies inside an SRAM footprint.", ""]
if failed:
    text += [f"The buses {', '.join(failed)} failed the check.", ""]
else:
    text += ["Every bus has routed nets and every stage meets the bar.", ""]

with open(args.out, "w") as target:
    target.write("\n".join(text))
print(f"bus table: {len(buses)} buses from {args.csv} written to {args.out}")
