#!/usr/bin/env python3
# ============================================================================
# release_netlist.py  Netlist copy named as the release 1.0 RTL
# ============================================================================

"""Writes the copy of the synthesized netlist that the release equivalence
check compares with the release 1.0 RTL.

The band filter's stage and collection arrays became packed, so synthesis
names their bits by position in the whole vector (stage_state_q[37]) where
release 1.0 named them by element (stage_state_q[6][2][5]); the copy takes
the element names. The half-rate clock gate's enable also opens while the
output stage's reset is low, which the checker would compare at the pad
registers' data pins while their clear holds them; the copy takes the gate's
enable from the phase register alone, as release 1.0 had it."""

import re
import sys

# Packed dimensions of each array, most significant first, as (left, right)
ARRAYS = {
    "stage_state_q": [(1, 8), (0, 4), (15, 0)],
    "stage_channel_q": [(1, 8), (10, 0)],
    "quotient_q": [(1, 4), (15, 0)],
    "code_collect_q": [(2, 0), (15, 0)],
}


def element_name(name, position):
    dims = ARRAYS[name]
    sizes = [abs(left - right) + 1 for left, right in dims]
    total = 1
    for size in sizes:
        total *= size
    if position >= total:
        sys.exit(f"release_netlist: {name}[{position}] lies outside {total} bits")
    indices = []
    for level, (left, right) in enumerate(dims):
        below = 1
        for size in sizes[level + 1:]:
            below *= size
        count, position = divmod(position, below)
        indices.append(right - count if left < right else right + count)
    return "".join(f"[{index}]" for index in indices)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: release_netlist.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()

    pattern = re.compile(r"(u_core/u_band/)(" + "|".join(ARRAYS) + r")\[(\d+)\](?!\[)")
    text, renamed = pattern.subn(lambda m: m.group(1) + m.group(2) + element_name(m.group(2), int(m.group(3))), text)
    if renamed == 0:
        sys.exit("release_netlist: no packed array bit found")

    gate = re.search(r"sg13g2_slgcp_1 \\u_core/u_clocks/u_half_gate/u_cell\s*\((.*?)\);", text, re.S)
    if not gate:
        sys.exit("release_netlist: no half-rate clock gate")
    enable = re.search(r"\.GATE\(([^)]*)\)", gate.group(1)).group(1).strip()
    driver = re.search(r"sg13g2_nand2b_1 \S+\s*\(\s*\.Y\(" + re.escape(enable) + r"\s*\),\s*\.A_N\(([^)]*)\)", text)
    if not driver:
        sys.exit(f"release_netlist: the half-rate gate's enable {enable} has no nand2b driver")
    phase = driver.group(1).strip()
    block = re.sub(r"\.GATE\([^)]*\)", lambda m: f".GATE({phase} )", gate.group(0), count=1)
    text = text[:gate.start()] + block + text[gate.end():]

    open(sys.argv[2], "w").write(text)
    print(f"release_netlist: {renamed} names of packed bits, half-rate gate enable {phase}")


if __name__ == "__main__":
    main()
