#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py  Power by unit from sign-off instance tables
# ============================================================================

"""Sums the sign-off power check's instance table (power/instances.tsv) by
unit and by kind of cell, for one run or for a run before and after."""

import argparse
import collections
import csv
import sys

KINDS = ("flops", "clock tree", "SRAM", "pads", "logic")


def unit_of(instance):
    parts = instance.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if parts[0].startswith("u_pad"):
        return "pads"
    return "top level"


def kind_of(cell, instance):
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df") or cell.startswith("sg13g2_dl"):
        return "flops"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith("sg13g2_slgcp") or "clknet" in instance or instance.startswith(("clkbuf", "clkload", "clock_", "_149_")):
        return "clock tree"
    return "logic"


def read_table(path):
    units = collections.defaultdict(float)
    kinds = collections.defaultdict(float)
    total = 0.0
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power_by_unit: {path} has no column {field}")
        for row in reader:
            watts = float(row["total_w"])
            unit = unit_of(row["instance"])
            kind = kind_of(row["cell"], row["instance"])
            if kind == "clock tree" and unit == "top level":
                unit = "clock tree"
            units[unit] += watts * 1e3
            kinds[kind] += watts * 1e3
            total += watts * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"power_by_unit: {path} holds no instance")
    return units, kinds, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instances.tsv of each run")
    parser.add_argument("--names", nargs="+", help="a name for each run")
    args = parser.parse_args()
    names = args.names or [f"run {n + 1}" for n in range(len(args.tables))]
    if len(names) != len(args.tables):
        sys.exit("power_by_unit: one name is needed for each table")
    runs = [read_table(path) for path in args.tables]

    order = sorted({unit for units, _, _ in runs for unit in units},
                   key=lambda unit: -runs[0][0].get(unit, 0.0))
    header = "| Unit | " + " | ".join(f"{name} (mW)" for name in names) + " |"
    print(header)
    print("|" + "---|" * (len(names) + 1))
    for unit in order:
        values = [units.get(unit, 0.0) for units, _, _ in runs]
        if max(values) < 0.05:
            continue
        print(f"| {unit} | " + " | ".join(f"{value:.2f}" for value in values) + " |")
    small = [sum(value for unit, value in units.items()
                 if max(other[0].get(unit, 0.0) for other in runs) < 0.05) for units, _, _ in runs]
    print("| other | " + " | ".join(f"{value:.2f}" for value in small) + " |")
    print("| **total** | " + " | ".join(f"**{total:.2f}**" for _, _, total in runs) + " |")
    print()
    print("| Kind | " + " | ".join(f"{name} (mW)" for name in names) + " |")
    print("|" + "---|" * (len(names) + 1))
    for kind in KINDS:
        print(f"| {kind} | " + " | ".join(f"{kinds.get(kind, 0.0):.2f}" for _, kinds, _ in runs) + " |")
    core = [total - kinds.get("pads", 0.0) for _, kinds, total in runs]
    print("| core (all but pads) | " + " | ".join(f"{value:.2f}" for value in core) + " |")


if __name__ == "__main__":
    main()
