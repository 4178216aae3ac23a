#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Pin order per side, counterclockwise from pin 1 at the north end of the
# west side
PIN_ORDER = {
    "west": ["clk"] + [f"din[{i}]" for i in range(15, -1, -1)],
    "south": ["VDD", "VSS", "IOVDD", "IOVSS", "VDD", "VSS", "IOVDD", "IOVSS",
              "out_data[5]", "out_data[4]", "out_data[3]", "VDD", "VSS",
              "out_data[2]", "out_data[1]", "out_data[0]", "alarm"],
    "east": ["out_clk", "out_valid", "out_type", "IOVDD", "IOVSS"]
            + [f"out_data[{i}]" for i in range(15, 10, -1)]
            + ["IOVDD", "IOVSS"]
            + [f"out_data[{i}]" for i in range(10, 5, -1)],
    "north": ["VSS", "VDD", "scan_en", "test_mode", "rst_n", "VSS", "VDD",
              "IOVSS", "IOVDD", "spi_miso", "spi_mosi", "spi_cs_n", "spi_sck",
              "VSS", "VDD", "pulse_start", "din_valid"],
}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

# SRAM places in um from the core's lower left corner, for each top and
# floorplan variant: orientation, range of the lower left corner's x, and
# range of the macro's y. ("top", d) and ("right", d) count d from the
# core's upper or right edge.
NORTH_ROW = (("top", 760), ("top", 100))
BASE_PLAN = {
    "u_state_ram":  ("R0", (100, 884), NORTH_ROW),
    "u_energy_ram": ("R0", (944, 1729), NORTH_ROW),
    "u_mean_ram":   ("MX", (100, 884), (540, 1167)),
    "u_spread_ram": ("MX", (944, 1729), (540, 1167)),
    "u_run_ram0":   ("MX", (100, 2190), (100, 540)),
    "u_run_ram1":   ("MX", (100, 2190), (100, 540)),
    "u_track_ram":  ("R0", (100, 2190), (100, 540)),
    "u_event_ram":  ("MX", (100, 2190), (100, 540)),
}

# The derivative's fraction banks stack at the north end of the east column,
# the upper one pins down and the lower one pins up, facing a channel of 40
# to 120 um between them.
BANK_X = (1769, ("right", 516.64))
PROPOSAL_PLAN = dict(BASE_PLAN)
PROPOSAL_PLAN.update({
    "u_run_ram0":   ("MX", (100, ("right", 100)), (100, 540)),
    "u_run_ram1":   ("MX", (100, ("right", 100)), (100, 540)),
    "u_track_ram":  ("R0", (100, ("right", 100)), (100, 540)),
    "u_event_ram":  ("MX", (100, ("right", 100)), (100, 540)),
    "u_frac_ram0":  ("R0", BANK_X, (("top", 440), ("top", 100))),
    "u_frac_ram1":  ("MX", BANK_X, (("top", 900), ("top", 476))),
})
SWAPPED_PLAN = dict(PROPOSAL_PLAN)
SWAPPED_PLAN.update({
    "u_state_ram":  ("R0", (944, 1729), NORTH_ROW),
    "u_energy_ram": ("R0", (100, 884), NORTH_ROW),
})
SRAM_PLANS = {
    ("anguilla_chip", None): BASE_PLAN,
    ("anguilla_lf_chip", "proposal"): PROPOSAL_PLAN,
    ("anguilla_lf_chip", "swapped"): SWAPPED_PLAN,
}
FACING_BANKS = {"anguilla_lf_chip": [("u_frac_ram0", "u_frac_ram1", 40.0, 120.0)]}
RING_CHANNEL = 100.0
CHAIN_COUNT = 16
ROUTING_LAYERS = ("Metal2", "Metal5")
TARGET_UTILIZATION = 52.0
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.unit for v in die.groups()]
        self.rows = []
        for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
            _, x, y, nx, ny, sx, sy = m.groups()
            self.rows.append((int(x) / self.unit, int(y) / self.unit, int(nx), int(sx) / self.unit))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            m = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not m:
                continue
            name, master, rest = m.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (place.group(1), int(place.group(2)) / self.unit,
                            int(place.group(3)) / self.unit, place.group(4))
            self.components[name] = (master, location)
        self.nets = {}
        self.pins_on = {}
        self.routed_layers = set()
        for name in ("NETS", "SPECIALNETS"):
            special = name == "SPECIALNETS"
            for entry in self.section(text, name).split(";"):
                m = re.search(r"-\s+(\S+)(.*)", entry, re.S)
                if not m:
                    continue
                net, rest = m.groups()
                head = rest.split("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    self.nets.setdefault(net, []).append((inst, pin))
                    self.pins_on[(inst, pin)] = net
                if not special:
                    self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
        self.ring = []
        for net in ("VDD", "VSS"):
            m = re.search(r"^\s*- %s .*?;" % net, self.section(text, "SPECIALNETS"), re.M | re.S)
            if m:
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                        m.group(0)):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) / 2
                    xs = sorted((int(x1), int(x2)))
                    ys = sorted((int(y1), int(y2)))
                    self.ring.append([(xs[0] - half) / self.unit, (ys[0] - half) / self.unit,
                                      (xs[1] + half) / self.unit, (ys[1] + half) / self.unit])

    @staticmethod
    def section(text, name):
        m = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return m.group(1) if m else ""


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            m = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if m:
                cls = re.search(r"CLASS (\w+)", body).group(1)
                sizes[name] = (float(m.group(1)), float(m.group(2)), cls)
    return sizes


def read_settings(path):
    # An included file of the same folder is read first, so that the
    # including file's settings win.
    settings = {}
    text = open(path).read()
    for m in re.finditer(r"^include\s.*?([\w.]+\.mk)\s*$", text, re.M):
        settings.update(read_settings(os.path.join(os.path.dirname(path), m.group(1))))
    for m in re.finditer(r"^export\s+(\w+)\s*[:?]?=\s*(.*)$", text, re.M):
        settings[m.group(1)] = m.group(2).strip()
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, design, sizes, settings, plan):
        self.design = design
        self.sizes = sizes
        self.settings = settings
        self.plan = plan
        self.failures = []
        xs = [r[0] for r in design.rows]
        ys = [r[1] for r in design.rows]
        tops = [r[1] + 3.78 for r in design.rows]
        rights = [r[0] + r[2] * r[3] for r in design.rows]
        self.core = [min(xs), min(ys), max(rights), max(tops)]

    def fail(self, message):
        self.failures.append(message)
        print("FAIL  " + message)

    def box(self, name):
        master, location = self.design.components[name]
        status, x, y, orient = location
        width, height, _ = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [x, y, x + width, y + height]

    def pad_of(self, port):
        for inst, pin in self.design.nets.get(port, []):
            if inst != "PIN" and self.design.components.get(inst, ("",))[0].startswith("sg13g2_IOPad"):
                return inst
        return None

    def check_pads(self):
        die = self.design.die
        pads = {n: c for n, c in self.design.components.items() if c[0].startswith("sg13g2_IOPad")}
        expected_count = sum(len(v) for v in PIN_ORDER.values())
        if len(pads) != expected_count:
            self.fail(f"pads: {len(pads)} pad cells, the pin order has {expected_count}")
        sides = {"west": [], "south": [], "east": [], "north": []}
        for name in pads:
            x0, y0, x1, y1 = self.box(name)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
            side = min(distances, key=distances.get)
            sides[side].append((cx, cy, name))
        # Pin numbers run down the west side, east along the south, up the
        # east side and west along the north.
        order_key = {"west": lambda p: -p[1], "south": lambda p: p[0],
                     "east": lambda p: p[1], "north": lambda p: -p[0]}
        for side, names in PIN_ORDER.items():
            placed = [p[2] for p in sorted(sides[side], key=order_key[side])]
            if len(placed) != len(names):
                self.fail(f"pads: {side} side holds {len(placed)} pads, the pin order has {len(names)}")
                continue
            for position, (want, inst) in enumerate(zip(names, placed)):
                master = self.design.components[inst][0]
                if want in SUPPLY_MASTERS:
                    good = master == SUPPLY_MASTERS[want]
                else:
                    good = self.pad_of(want) == inst
                if not good:
                    self.fail(f"pads: {side} position {position + 1} holds {inst} ({master}), "
                              f"the pin order wants {want}")
        corners = [n for n, c in self.design.components.items() if c[0] == "sg13g2_Corner"]
        if len(corners) != 4:
            self.fail(f"pads: {len(corners)} corner cells, 4 wanted")
        for side, placed in sides.items():
            placed.sort(key=lambda p: p[0] if side in ("south", "north") else p[1])
            for a, b in zip(placed, placed[1:]):
                gap = (b[0] - a[0]) if side in ("south", "north") else (b[1] - a[1])
                if gap <= 80.0:
                    self.fail(f"pads: {a[2]} and {b[2]} abut without an I/O filler")
        fillers = sum(1 for c in self.design.components.values() if c[0].startswith("sg13g2_Filler"))
        bonds = sum(1 for c in self.design.components.values() if c[0] == "bondpad_70x70")
        if fillers == 0:
            self.fail("pads: no I/O fillers")
        if bonds != len(pads):
            self.fail(f"pads: {bonds} bond pads for {len(pads)} pads")
        print(f"pads: {len(pads)} pads in pin order, {len(corners)} corners, {fillers} fillers, {bonds} bond pads")
        return pads

    def check_ring(self, pads):
        if not self.design.ring:
            self.fail("ring: no core ring on VDD and VSS")
            return
        pad_boxes = [self.box(n) for n in pads]
        for shape in self.design.ring:
            if any(overlap(shape, p) for p in pad_boxes):
                self.fail(f"ring: core ring shape {shape} runs into a pad cell")
        outer = [min(s[0] for s in self.design.ring), min(s[1] for s in self.design.ring),
                 max(s[2] for s in self.design.ring), max(s[3] for s in self.design.ring)]
        print("ring: core ring from (%.2f, %.2f) to (%.2f, %.2f), inside the pad cells" % tuple(outer))

    def from_edge(self, value):
        if isinstance(value, tuple):
            edge, distance = value
            size = self.core[2] - self.core[0] if edge == "right" else self.core[3] - self.core[1]
            return size - distance
        return value

    def check_macros(self):
        halo = float(self.settings.get("MACRO_HALO", "0"))
        core = self.core
        macros = {n: c for n, c in self.design.components.items()
                  if c[0] in self.sizes and self.sizes[c[0]][2] == "BLOCK"}
        seen = set()
        places = {}
        for name, (master, location) in sorted(macros.items()):
            wrapper = next((w for w in self.plan if re.search(r"(^|\W)%s\W" % w, name)), None)
            if wrapper is None:
                self.fail(f"macros: {name} is not in the SRAM plan")
                continue
            seen.add(wrapper)
            status, x, y, orient = location
            orient = DEF_ORIENT.get(orient, orient)
            want_orient, x_range, y_range = self.plan[wrapper]
            x_low, x_high = (self.from_edge(v) for v in x_range)
            y_low, y_high = (self.from_edge(v) for v in y_range)
            x0, y0, x1, y1 = self.box(name)
            rel_x, rel_y0, rel_y1 = x0 - core[0], y0 - core[1], y1 - core[1]
            places[wrapper] = (x0, y0, x1, y1)
            if status != "FIXED":
                self.fail(f"macros: {wrapper} is {status}, not FIXED")
            if orient != want_orient:
                self.fail(f"macros: {wrapper} is {orient}, the plan wants {want_orient}")
            if not (x_low - 0.5 <= rel_x <= x_high) or rel_y0 < y_low - 0.5 or rel_y1 > y_high + 0.5:
                self.fail(f"macros: {wrapper} at ({rel_x:.2f}, {rel_y0:.2f}) lies outside its row")
            if min(rel_x, rel_y0, core[2] - x1, core[3] - y1) < RING_CHANNEL - 0.5:
                self.fail(f"macros: {wrapper} enters the ring channel")
            print(f"macros: {wrapper:<13} {orient:<3} at ({rel_x:8.2f}, {rel_y0:8.2f}) in the core")
        for missing in sorted(set(self.plan) - seen):
            self.fail(f"macros: {missing} is not placed")
        for upper, lower, low, high in FACING_BANKS.get(self.design.name, []):
            if upper not in places or lower not in places:
                continue
            channel = places[upper][1] - places[lower][3]
            if not low <= channel <= high or abs(places[upper][0] - places[lower][0]) > 0.5:
                self.fail(f"macros: {upper} and {lower} face a channel of {channel:.2f} um, "
                          f"the plan wants {low:.0f} to {high:.0f} um with aligned edges")
            else:
                print(f"macros: {upper} and {lower} face a channel of {channel:.2f} um")
        boxes = {n: self.box(n) for n in macros}
        names = sorted(boxes)
        for i, a in enumerate(names):
            for b in names[i + 1:]:
                if overlap(boxes[a], boxes[b]):
                    self.fail(f"macros: {a} overlaps {b}")
        intruders = 0
        for name, (master, location) in self.design.components.items():
            if location is None or master not in self.sizes or self.sizes[master][2] != "CORE":
                continue
            cell = self.box(name)
            for macro_box in boxes.values():
                kept = [macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo]
                if overlap(cell, kept):
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"halo: cell {name} lies within {halo} um of an SRAM")
        if intruders > 5:
            self.fail(f"halo: {intruders} cells in all lie within the SRAM halos")
        print(f"halo: {halo} um around each SRAM, {intruders} cells inside")
        return macros

    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if (low, high) != ROUTING_LAYERS:
            self.fail(f"layers: signals on {low} to {high}, the plan wants {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
        allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
        stray = self.design.routed_layers - allowed
        if stray:
            self.fail(f"layers: signal wires on {sorted(stray)}")
        print(f"layers: signals on {low} to {high}")

    def root(self, net):
        # Buffers and inverter pairs added by repair are looked through, back
        # to the net's original driver. An odd number of inverters marks the
        # root as inverted.
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            upstream = None
            for inst, pin in self.design.nets.get(net, []):
                master = self.design.components.get(inst, ("",))[0]
                if pin == "X" and re.match(r"sg13g2_(buf|dlygate)", master):
                    upstream = self.design.pins_on.get((inst, "A"))
                elif pin == "Y" and re.match(r"sg13g2_inv_", master):
                    upstream = self.design.pins_on.get((inst, "A"))
                    inverted = not inverted
            if upstream is None:
                break
            net = upstream
        return "!" + net if inverted and net is not None else net

    def check_chains(self):
        scan_flops = {n for n, c in self.design.components.items() if c[0].startswith("sg13g2_sdf")}
        if not scan_flops:
            self.fail("scan: no scan flops")
            return
        root = {}
        for (inst, pin), net in self.design.pins_on.items():
            if pin in ("D", "SCD", "SCE", "Q", "c2p", "p2c"):
                root[(inst, pin)] = self.root(net)
        scan_enable = root.get((self.pad_of("scan_en"), "p2c"))
        off_enable = [f for f in scan_flops if root.get((f, "SCE")) != scan_enable]
        if off_enable:
            self.fail(f"scan: {len(off_enable)} scan flops are not enabled by scan_en, such as {off_enable[0]}")
        scan_inputs = {}
        for flop in scan_flops:
            scan_inputs.setdefault(root.get((flop, "SCD")), []).append(flop)
        latches = {}
        for name, (master, location) in self.design.components.items():
            if master == "sg13g2_dllrq_1":
                latches.setdefault(root.get((name, "D")), []).append(name)
        chained = set()
        for k in range(CHAIN_COUNT):
            net = root.get((self.pad_of(f"din[{k}]"), "p2c"))
            end_net = root.get((self.pad_of(f"out_data[{k}]"), "c2p"))
            first = scan_inputs.get(net, [])
            if len(first) != 1 or root.get((first[0], "D")) != net:
                self.fail(f"scan: chain {k} does not start at the capture register of din[{k}]")
                continue
            flop, length, lockups = first[0], 0, 0
            while True:
                if flop in chained:
                    self.fail(f"scan: chain {k} runs into {flop} a second time")
                    break
                chained.add(flop)
                length += 1
                out = root.get((flop, "Q"))
                if out == end_net:
                    break
                following = scan_inputs.get(out, [])
                if not following and len(latches.get(out, [])) == 1:
                    lockups += 1
                    following = scan_inputs.get(root.get((latches[out][0], "Q")), [])
                if len(following) != 1:
                    self.fail(f"scan: chain {k} ends at {flop}, not at the pad register of out_data[{k}]")
                    break
                flop = following[0]
            print(f"scan: chain {k:2d}  {length:5d} flops  {lockups} lockup latches")
        unchained = scan_flops - chained
        if unchained:
            self.fail(f"scan: {len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
        # Spare flops stay off the chains while their outputs are open.
        plain = [n for n, c in self.design.components.items() if re.match(r"sg13g2_df", c[0])]
        spares = [n for n in plain if n.startswith("spare_")
                  and not any((n, pin) in self.design.pins_on for pin in ("Q", "Q_N"))]
        plain = [n for n in plain if n not in spares]
        if plain:
            self.fail(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
        if spares:
            print(f"scan: {len(spares)} spare flops with open outputs, off the chains")
        print(f"scan: {len(chained)} of {len(scan_flops)} scan flops in {CHAIN_COUNT} chains")

    def report_utilization(self, macros):
        cells = 0.0
        for name, (master, location) in self.design.components.items():
            size = self.sizes.get(master)
            if size and size[2] == "CORE" and not re.match(r"sg13g2_(fill|decap)", master):
                cells += size[0] * size[1]
        macro_area = sum(self.sizes[c[0]][0] * self.sizes[c[0]][1] for c in macros.values())
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = 100.0 * (cells + macro_area) / core_area
        print(f"utilization: {utilization:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
              f"core {self.core[2] - self.core[0]:.1f} x {self.core[3] - self.core[1]:.1f} um, "
              f"target {TARGET_UTILIZATION:.0f}%, reported only until the outline is frozen)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/anguilla/placed.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--variant", help="floorplan variant, if the flow ran with another than the config's")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, f) for f in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += glob.glob(os.path.join(sram, "RM_IHPSG13_1P_*.lef"))
    for path in [args.def_file, args.config] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 1

    design = Design(args.def_file)
    settings = read_settings(args.config)
    if settings.get("DESIGN_NAME") != design.name:
        print(f"FAIL  {args.config} sets up {settings.get('DESIGN_NAME')}, the DEF holds {design.name}")
        return 1
    variant = args.variant or settings.get("FLOORPLAN_VARIANT")
    plan = SRAM_PLANS.get((design.name, variant))
    if plan is None:
        print(f"FAIL  no SRAM plan for {design.name}, floorplan variant {variant}")
        return 1
    print(f"plan: {design.name}" + (f", floorplan variant {variant}" if variant else ""))
    checker = Checker(design, read_lef_sizes(lefs), settings, plan)
    unknown = {c[0] for c in design.components.values()} - set(checker.sizes)
    if unknown:
        checker.fail(f"inputs: no LEF for {sorted(unknown)}")
        return 1
    pads = checker.check_pads()
    checker.check_ring(pads)
    macros = checker.check_macros()
    checker.check_layers()
    checker.check_chains()
    checker.report_utilization(macros)

    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
