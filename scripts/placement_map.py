#!/usr/bin/env python3
# ============================================================================
# placement_map.py  Picture of the placed cells, coloured by unit
# ============================================================================
"""Draw a placed or routed DEF as a PNG: macros and pads in grey, and each
standard cell as a dot in the colour of its unit, so that the floorplan's
regions can be seen. Spare cells are drawn as hollow white squares. Uses only the standard library.

    placement_map.py --def build/anguilla/placed.def --lef A.lef --lef B.lef \
        --out doc/figures/placed.png [--size 700]
"""

import argparse
import re
import struct
import sys
import zlib

# Unit colours (RGB); the legend is in doc/specification.rst, section 5.2.
UNIT_COLOURS = {
    "u_capture": (255, 255, 255),
    "u_strain": (255, 140, 0),
    "u_band": (255, 215, 0),
    "u_detector": (0, 200, 0),
    "u_grouping": (0, 160, 255),
    "u_event_queue": (160, 80, 255),
    "u_output": (255, 0, 255),
    "u_station_a": (255, 0, 0),
    "u_station_b": (255, 0, 0),
    "u_spi": (0, 255, 255),
    "u_regs": (0, 255, 255),
    "u_clocks": (255, 255, 255),
    "u_frac_port": (255, 150, 200),
    "u_frac_ram0": (255, 150, 200),
    "u_frac_ram1": (255, 150, 200),
}
OTHER_COLOUR = (110, 110, 110)
SPARE_COLOUR = (255, 255, 255)
MACRO_COLOUR = (70, 70, 90)
MACRO_EDGE = (200, 200, 220)
BACKGROUND = (0, 0, 0)

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lef_paths):
    """Return {macro: (width_um, height_um)} from the LEF files."""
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
    """Return die size in um, DEF units and the placed components."""
    units = None
    die = None
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\/", "/"), master, int(x), int(y), orient))
    if units is None or die is None:
        raise SystemExit("placement_map: %s has no UNITS or DIEAREA" % path)
    if not components:
        raise SystemExit("placement_map: %s has no placed component" % path)
    return units, die, components


def unit_of(name):
    # A unit inside a generate block is named by its instance alone
    # (u_core/g_fraction.u_frac_port is u_frac_port).
    parts = re.split(r"/", name)
    if len(parts) > 2 and parts[0] == "u_core":
        return parts[1].split(".")[-1]
    return None


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=700)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_path)
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        raise SystemExit("placement_map: no LEF gives the size of %s" % ", ".join(missing))
    size = args.size
    scale = size * units / max(die)  # pixels per um
    pixels = bytearray(BACKGROUND * (size * size))

    def put(x, y, colour):
        if 0 <= x < size and 0 <= y < size:
            offset = ((size - 1 - y) * size + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    cells = 0
    big = 0
    spares = []
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if width * height > 400.0:
            # Macros, pads and bond pads as filled boxes with an edge
            big += 1
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x / units * scale)
            y0 = int(y / units * scale)
            x1 = int((x / units + width) * scale)
            y1 = int((y / units + height) * scale)
            for px in range(x0, x1 + 1):
                for py in range(y0, y1 + 1):
                    edge = px in (x0, x1) or py in (y0, y1)
                    put(px, py, MACRO_EDGE if edge else MACRO_COLOUR)
            continue
        unit = unit_of(name)
        if unit is None and master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            continue
        if name.startswith("spare_"):
            spares.append((int((x / units + width / 2) * scale), int((y / units + height / 2) * scale)))
            continue
        colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
        put(int((x / units + width / 2) * scale), int((y / units + height / 2) * scale), colour)
        cells += 1

    # Spare cells on top, as hollow squares
    for x, y in spares:
        for step in range(-2, 3):
            for px, py in ((x + step, y - 2), (x + step, y + 2), (x - 2, y + step), (x + 2, y + step)):
                put(px, py, SPARE_COLOUR)

    if big == 0:
        raise SystemExit("placement_map: no macro or pad size was found in the LEF files")
    write_png(args.out, pixels, size, size)
    print("placement_map: %d cells, %d spare cells and %d macros and pads drawn into %s"
          % (cells, len(spares), big, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
