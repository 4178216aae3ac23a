#!/usr/bin/env python3
# ============================================================================
# spare_table.py  RST table of the placed spare cells
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import OrderedDict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_(\d+)_([a-z0-9]+)$")
REGIONS = ["strain", "band", "fraction", "detector", "grouping", "output", "spi", "registers"]

# Ends of the long buses of the bus plan, as register name patterns
BUS_ENDS = [
    ("Sample input", "capture registers", ["u_core/u_capture/*"]),
    ("Tap", "band filter tap registers", ["u_core/u_band/tap_data*"]),
    ("Tap", "station A", ["u_core/u_station_a/*"]),
    ("Tap", "station B", ["u_core/u_station_b/*"]),
    ("Tap", "output alignment", ["u_core/u_output/align_*"]),
    ("Energy", "accumulator outputs", ["u_core/u_band/u_accumulator/out_*"]),
    ("Flags", "detector flags", ["u_core/u_detector/flag_*"]),
    ("Output", "pad registers", ["u_core/u_output/out_data_q*", "u_core/u_output/out_valid_q*"]),
    ("Fraction", "bank-end registers", ["u_core/g_fraction.u_frac_port/*_q*"]),
    ("Fraction", "filter fraction reads", ["u_core/u_band/g_fraction_read.fraction_read_q*"]),
]


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width)
                                             for cell, width in zip(cells, widths))).rstrip()
    text = [f".. table:: {caption}", "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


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
        sys.exit("spare table: no git commit to name")
    return commit + (" with uncommitted changes" if changed else "")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    components = []
    inside = False
    pending = ""
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending.strip())
                    if match:
                        name, master, x, y = match.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y)))
                    pending = ""
    if units is None or not components:
        sys.exit(f"spare table: {path} has no UNITS or no placed COMPONENTS")
    return units, components


# ----------------------------------------------------------------------------
# Spares and bus ends
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--run", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = read_sizes(args.lef)
units, components = read_def(args.def_path)
design_cells = 0
spares = []
ties = 0
for name, master, x, y in components:
    if name.startswith("spare_") and master.startswith("sg13g2_tie"):
        ties += 1
        continue
    match = SPARE.match(name)
    if match:
        region, cluster, _, _ = match.groups()
        if master not in sizes:
            sys.exit(f"spare table: no LEF gives the size of {master}")
        if region not in REGIONS:
            sys.exit(f"spare table: spare {name} names no logic region")
        width, height = sizes[master]
        spares.append(dict(name=name, master=master, region=region, cluster=int(cluster),
                           x=x / units, y=y / units, area=width * height))
    elif master.startswith("sg13g2_") and not master.startswith(
            ("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_IOPad", "sg13g2_Filler",
             "sg13g2_Corner", "sg13g2_antenna")):
        design_cells += 1
if not spares:
    sys.exit(f"spare table: {args.def_path} holds no spare cell")
missing = [region for region in REGIONS if not any(s["region"] == region for s in spares)]
if missing:
    sys.exit("spare table: no spare cells in " + ", ".join(missing))

clusters = OrderedDict()
for spare in spares:
    clusters.setdefault((spare["region"], spare["cluster"]), []).append(spare)
centres = {key: (sum(s["x"] for s in members) / len(members), sum(s["y"] for s in members) / len(members))
           for key, members in clusters.items()}

reach_rows = []
for bus, end, patterns in BUS_ENDS:
    points = [(x / units, y / units) for name, master, x, y in components
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
              and not master.startswith("sg13g2_tie")]
    if not points:
        if bus == "Fraction" and "fraction" not in {s["region"] for s in spares}:
            continue
        sys.exit(f"spare table: no register of the {bus} bus end {end}")
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    nearest = min(clusters, key=lambda key: abs(centres[key][0] - cx) + abs(centres[key][1] - cy))
    distance = abs(centres[nearest][0] - cx) + abs(centres[nearest][1] - cy)
    reach_rows.append([bus, end, len(points), f"{cx:.0f}, {cy:.0f}",
                       f"{nearest[0]} {nearest[1]}", f"{distance:.0f}"])

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

commit = commit_name()
total_area = sum(s["area"] for s in spares)
masters = sorted({s["master"] for s in spares})
region_rows = []
for region in REGIONS:
    members = [s for s in spares if s["region"] == region]
    count = len({s["cluster"] for s in members})
    region_rows.append([region, len(members), count, f"{sum(s['area'] for s in members):.1f}"])
region_rows.append(["total", len(spares), len(clusters), f"{total_area:.1f}"])
mix_rows = [[master, sum(1 for s in spares if s["master"] == master)] for master in masters]
cluster_rows = [[f"{region} {cluster}", len(members), f"{centres[(region, cluster)][0]:.0f}",
                 f"{centres[(region, cluster)][1]:.0f}"] for (region, cluster), members in clusters.items()]
list_rows = [[s["name"], s["master"], f"{s['x']:.2f}", f"{s['y']:.2f}", s["region"]] for s in spares]

text = [
    ".. " + "=" * 76,
    f".. {args.out.split('/')[-1]}  Spare cells of one run",
    ".. " + "=" * 76,
    "..",
    f".. Generated by ``{args.command}`` (scripts/spare_table.py)",
    f".. from run {args.run} at commit {commit}.",
    ".. Edits are lost when it is regenerated.",
    "",
    f"The tables below were read from the routed layout of run {args.run}. It holds",
    f"{len(spares)} spare cells of {total_area:.1f} um2 in {len(clusters)} clusters, and {ties} tie",
    f"cells that hold their inputs. The layout's other standard cells, fill, tie,",
    f"antenna and pad cells aside, number {design_cells:,} ({100.0 * len(spares) / design_cells:.2f}% spares).",
    "",
    "The spares of each logic region are given below, with their area in um2.",
    "",
    simple_table(f"Spare cells by region, run {args.run}", ["Region", "Cells", "Clusters", "Area"], region_rows),
    "The cells of the mix are counted below.",
    "",
    simple_table(f"Spare cells by cell, run {args.run}", ["Cell", "Count"], mix_rows),
    "Each end of a long bus is given below with the centre of its registers and",
    "the nearest spare cluster, at the Manhattan distance in um between centres.",
    "",
    simple_table(f"Spare clusters at the long buses, run {args.run}",
                 ["Bus", "End", "Registers", "Centre (um)", "Nearest cluster", "Distance"], reach_rows),
    "The centre of each cluster is given below in um.",
    "",
    simple_table(f"Spare clusters, run {args.run}", ["Cluster", "Cells", "x", "y"], cluster_rows),
    "Every spare cell is listed below with its placed origin in um.",
    "",
    simple_table(f"Spare cells, run {args.run}", ["Name", "Cell", "x", "y", "Region"], list_rows),
]
with open(args.out, "w") as out:
    out.write("\n".join(text).rstrip() + "\n")
print(f"spare table: {len(spares)} spares, {total_area:.1f} um2, {len(clusters)} clusters into {args.out}")
