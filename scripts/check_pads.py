#!/usr/bin/env python3
# ============================================================================
# check_pads.py  Hand-off pad list against the specified pin order
# ============================================================================

import argparse
import csv
import re
import sys

SIDES = ("west", "south", "east", "north")
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
COLUMNS = ["lead", "name", "side", "cell", "bond_x_um", "bond_y_um", "instance"]
LEAD_COUNT = 68


class CannotCheck(Exception):
    pass


# ----------------------------------------------------------------------------
# Tables of the specifications
# ----------------------------------------------------------------------------

def table_rows(path, title):
    """Rows of an RST simple table, continuation lines joined to their row."""
    lines = open(path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == f".. table:: {title}"), None)
    if start is None:
        raise CannotCheck(f"{path}: no table '{title}'")
    rules = [i for i in range(start, min(start + 200, len(lines)))
             if re.fullmatch(r"\s*=+( +=+)+\s*", lines[i])]
    if len(rules) < 3:
        raise CannotCheck(f"{path}: table '{title}' has no header and body rules")
    spans = [m.span() for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[a:b if k < len(spans) - 1 else None].strip()
                 for k, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            raise CannotCheck(f"{path}: table '{title}' starts with a continuation line")
    return rows


def expand(text):
    """Pin names of one 'Order along the numbering' cell, ranges spelled out."""
    names = []
    tokens = re.findall(r"``([^`]+)``|\b(IOVDD|IOVSS|VDD|VSS)\b|\b(to)\b", text)
    index = 0
    while index < len(tokens):
        signal, supply, word = tokens[index]
        if word:
            if not names or index + 1 >= len(tokens) or not tokens[index + 1][0]:
                raise CannotCheck(f"unreadable range in '{text}'")
            first = re.fullmatch(r"(\w+)\[(\d+)\]", names[-1])
            last = re.fullmatch(r"(\w+)\[(\d+)\]", tokens[index + 1][0])
            if not first or not last or first.group(1) != last.group(1):
                raise CannotCheck(f"unreadable range in '{text}'")
            low, high = int(first.group(2)), int(last.group(2))
            step = -1 if high < low else 1
            names += [f"{first.group(1)}[{k}]" for k in range(low + step, high + step, step)]
            index += 2
            continue
        names.append(signal or supply)
        index += 1
    return names


def pin_order(path):
    order = []
    for side, pins, text in table_rows(path, "Pad order"):
        found = re.fullmatch(r"(\d+) to (\d+)", pins)
        if not found or side.lower() not in SIDES:
            raise CannotCheck(f"{path}: unreadable pad order row '{side} {pins}'")
        names = expand(text)
        first, last = int(found.group(1)), int(found.group(2))
        if len(names) != last - first + 1 or first != len(order) + 1:
            raise CannotCheck(f"{path}: {side} lists {len(names)} pads for pins {pins}")
        order += [(side.lower(), name) for name in names]
    if len(order) != LEAD_COUNT:
        raise CannotCheck(f"{path}: the pad order has {len(order)} pins, {LEAD_COUNT} expected")
    return order


def directions(path):
    found = {}
    for pin, way, *_ in table_rows(path, "Signal pins"):
        bus = re.fullmatch(r"``(\w+)\[(\d+):(\d+)\]``", pin)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            for k in range(low, high + 1):
                found[f"{bus.group(1)}[{k}]"] = way
        else:
            found[pin.strip("`")] = way
    return found


# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

def read_pads(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotCheck(f"{path}: header {header}, expected {COLUMNS}")
        pads = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise CannotCheck(f"{path}:{number}: {len(row)} fields")
            try:
                pads.append({"lead": int(row[0]), "name": row[1], "side": row[2], "cell": row[3],
                             "x": float(row[4]), "y": float(row[5]), "instance": row[6]})
            except ValueError:
                raise CannotCheck(f"{path}:{number}: unreadable lead or position")
    return pads


def check(pads, order, ways):
    faults = []
    if [pad["lead"] for pad in pads] != list(range(1, LEAD_COUNT + 1)):
        faults.append(f"leads are not 1 to {LEAD_COUNT} in order")
        return faults

    # Names, sides and cells
    for pad, (side, name) in zip(pads, order):
        lead = pad["lead"]
        if pad["name"] != name:
            faults.append(f"lead {lead}: {pad['name']} where the pad order has {name}")
        if pad["side"] != side:
            faults.append(f"lead {lead}: on the {pad['side']} side, specified on the {side} side")
        if name in SUPPLY_CELLS:
            wanted = SUPPLY_CELLS[name]
            good = pad["cell"] == wanted
        elif ways.get(name) == "in":
            wanted = "sg13g2_IOPadIn"
            good = pad["cell"] == wanted
        elif ways.get(name) == "out":
            wanted = "sg13g2_IOPadOut*"
            good = pad["cell"].startswith("sg13g2_IOPadOut")
        else:
            wanted, good = "a pin of the signal pin table", False
        if not good:
            faults.append(f"lead {lead}: {name} on {pad['cell']}, expected {wanted}")

    # Counterclockwise from the north end of the west side
    key = {"west": lambda p: -p["y"], "south": lambda p: p["x"],
           "east": lambda p: p["y"], "north": lambda p: -p["x"]}
    for side in SIDES:
        run = [pad for pad in pads if pad["side"] == side]
        leads = [pad["lead"] for pad in run]
        if leads != [pad["lead"] for pad in sorted(run, key=key[side])]:
            faults.append(f"{side} side: bond pads are not in lead order counterclockwise")
    edge = {side: [pad for pad in pads if pad["side"] == side] for side in SIDES}
    if all(edge.values()):
        if max(p["x"] for p in edge["west"]) >= min(p["x"] for p in edge["east"]) or \
           max(p["y"] for p in edge["south"]) >= min(p["y"] for p in edge["north"]):
            faults.append("sides do not face each other across the die")
    places = {(pad["x"], pad["y"]) for pad in pads}
    if len(places) != len(pads):
        faults.append("two bond pads share a centre")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pad list with the specified pin order.")
    parser.add_argument("--pads", required=True, help="pad list CSV of the hand-off")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    try:
        order = pin_order(args.spec)
        ways = directions(args.interface)
        pads = read_pads(args.pads)
    except (CannotCheck, OSError) as error:
        print(f"check_pads: cannot check: {error}")
        return 2

    if len(pads) != LEAD_COUNT:
        print(f"check_pads: {len(pads)} pads listed, {LEAD_COUNT} expected")
        return 1
    faults = check(pads, order, ways)
    for fault in faults:
        print(f"check_pads: {fault}")
    if faults:
        print(f"check_pads: FAIL, {len(faults)} faults in {args.pads}")
        return 1
    print(f"check_pads: pass, {LEAD_COUNT} leads in the specified order in {args.pads}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
