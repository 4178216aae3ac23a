#!/usr/bin/env python3
# =============================================================================
# sdf_cells.py  Netlist cells that an SDF file leaves without delays
# =============================================================================

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
SDF_CELL = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)\s*\(INSTANCE\s*([^)]*)\)')


def plain(name):
    return name.replace("\\", "").strip()


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True)
parser.add_argument("--left-out", default="", help="cell types removed from the netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Instances of both files
# -----------------------------------------------------------------------------

with open(args.netlist) as handle:
    netlist = {plain(name): cell for cell, name in INSTANCE.findall(handle.read())
               if cell not in KEYWORDS}
with open(args.sdf) as handle:
    timed = {plain(name): cell for cell, name in SDF_CELL.findall(handle.read()) if name.strip()}

if not netlist or not timed:
    sys.exit(f"sdf_cells: no instances read ({len(netlist)} in the netlist, {len(timed)} in the SDF)")
strangers = sorted(set(timed) - set(netlist))
if strangers:
    sys.exit(f"sdf_cells: {len(strangers)} SDF instances are not in the netlist, first {strangers[0]}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

untimed = collections.Counter(cell for name, cell in netlist.items() if name not in timed)
lines = [f"Cells without delays in {args.sdf}", "",
         f"{'cell':<32}{'instances':>10}  reason"]
for cell, count in sorted(untimed.items()):
    lines.append(f"{cell:<32}{count:>10}  no entry in the SDF")
for cell in sorted(args.left_out.split()):
    lines.append(f"{cell:<32}{'':>10}  physical, left out of the netlist")
lines += ["", f"{len(timed)} of {len(netlist)} instances carry delays"]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
