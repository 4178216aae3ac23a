#!/usr/bin/env python3
# ============================================================================
# eco_table.py  Changed nets of a metal-only ECO, table and picture
# ============================================================================

import argparse
import re
import sys

import placement_map

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
OLD_COLOUR = (255, 60, 60)
NEW_COLOUR = (60, 255, 90)
GATE_COLOUR = (255, 255, 255)


def sections(path):
    with open(path) as handle:
        text = handle.read()
    result = {}
    for name in SECTIONS:
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        result[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{path}: no UNITS line")
    result["units"] = int(units.group(1))
    return result


def nets(section):
    entries = {}
    for block in section.split(";\n"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("- "):
            sys.exit(f"unparsed net entry: {block[:80]}")
        entries[block.split()[1]] = block
    return entries


def pins(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def segments(entry):
    """Routed wire segments of a net entry as (layer, x1, y1, x2, y2)."""
    result = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if index > 0 and tokens[index - 1] == "RECT":
                    index = close + 1
                    continue
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last is not None:
                    result.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
            elif tokens[index] in ("+", ";"):
                break
            else:
                index += 1
    return result


def wire_length(entry):
    return sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in segments(entry))


def read_changes(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}: unparsed line: {line}")
            rows.append(fields)
    return rows


def read_route(path):
    result = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}: unparsed line: {line}")
            result[fields[0]] = fields
    return result


def driver(entry, outputs):
    for inst, pin in pins(entry):
        if (inst, pin) in outputs or inst == "PIN":
            return f"{inst}/{pin}"
    return "-"


def literal(text):
    return "``" + text.replace("\\", "") + "``"


def table(title, header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(row[i].ljust(widths[i]) for i in range(len(header))))
    lines += ["   " + rule, ""]
    return lines


def picture(args, eco, changed, old_nets):
    sizes = placement_map.read_sizes(args.lef)
    units, die, components = placement_map.read_def(args.eco)
    scale = args.size / max(die)
    width = int(die[0] * scale) + 1
    height = int(die[1] * scale) + 1
    pixels = bytearray(width * height * 3)

    def plot(x, y, colour):
        px = int(x * scale)
        py = height - 1 - int(y * scale)
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def line(ax, ay, bx, by, colour):
        steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
        for step in range(steps + 1):
            plot(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps, colour)

    for name, master, x, y, orient in components:
        if master not in sizes or not master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "bondpad")):
            continue
        w, h = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        for ax, ay, bx, by in ((x, y, x + w, y), (x, y + h, x + w, y + h), (x, y, x, y + h), (x + w, y, x + w, y + h)):
            line(ax, ay, bx, by, placement_map.MACRO_EDGE)
    for net in changed:
        colour = OLD_COLOUR if net in old_nets else NEW_COLOUR
        for _, ax, ay, bx, by in segments(eco[net]):
            line(ax, ay, bx, by, colour)
    for name, master, x, y, orient in components:
        if master == args.gate_master:
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    if abs(dx) == 3 or abs(dy) == 3:
                        plot(x + dx / scale, y + dy / scale, GATE_COLOUR)
    placement_map.write_png(args.picture, pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--gate-master", default="sg13g2_slgcp_1")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--picture")
    parser.add_argument("--size", type=int, default=700)
    parser.add_argument("--out")
    args = parser.parse_args()

    start = sections(args.start)
    eco = sections(args.eco)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != eco[name]:
            failures.append(f"{name} differ between the start and the ECO")
    start_nets = nets(start["NETS"])
    eco_nets = nets(eco["NETS"])
    if set(start_nets) != set(eco_nets):
        failures.append("the ECO adds or removes nets")

    changes = read_changes(args.changes)
    route = read_route(args.route)
    old_nets = {row[3] for row in changes}
    new_nets = {row[5] for row in changes}
    planned = old_nets | new_nets
    differing = {net for net in start_nets if start_nets[net] != eco_nets.get(net)}
    for net in sorted(differing - planned):
        failures.append(f"net {net} changed but is not an ECO net")
    for net in sorted(planned - differing):
        failures.append(f"ECO net {net} is unchanged")
    for net in sorted(planned - set(route)):
        failures.append(f"ECO net {net} has no route record")

    outputs = set()
    for row in changes:
        for field in (row[4], row[6]):
            inst, _, pin = field.rpartition("/")
            outputs.add((inst, pin))

    print(f"eco nets: {len(differing)} nets differ from the start, {len(planned)} planned, "
          f"{len(changes)} pins moved, {len(failures)} faults")
    for failure in failures:
        print(f"eco nets FAIL: {failure}")
    if failures:
        sys.exit(1)

    units = eco["units"]
    pin_rows = [[literal(row[0]), row[1], row[2], literal(row[3]), literal(row[5])] for row in changes]
    net_rows = []
    for net in sorted(planned):
        before = len(pins(start_nets[net]))
        after = len(pins(eco_nets[net]))
        role = "test_mode" if net in old_nets else "scan_en"
        length = float(route[net][1])
        layers = route[net][2].replace(",", ", ")
        net_rows.append([literal(net), role, literal(driver(eco_nets[net], outputs)), f"{before} to {after}",
                         f"{wire_length(start_nets[net]) / units:.1f}", f"{length:.1f}", layers])
    if args.out:
        lines = [f".. Generated by scripts/eco_table.py ({args.command}) from run {args.run}; do not edit.", "",
                 f"The ECO of level ``{args.level}`` moves {len(changes)} pins and reroutes {len(planned)} nets, "
                 f"and every other net keeps its wiring. The pins moved are listed below.", ""]
        lines += table("Pins moved", ["Pin", "Kind", "Gates", "Old net", "New net"], pin_rows)
        lines += ["Each changed net is listed below with its driver, its pin count before and after the ECO "
                  "and its wire length before and after, in micrometres.", ""]
        lines += table("Nets rerouted", ["Net", "Tree", "Driver", "Pins", "Start um", "ECO um", "Layers"], net_rows)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
        print(f"eco nets: wrote {args.out}")
    if args.picture:
        picture(args, eco_nets, sorted(planned), old_nets)
        print(f"eco nets: wrote {args.picture}")


if __name__ == "__main__":
    main()
