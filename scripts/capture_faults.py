#!/usr/bin/env python3
# ============================================================================
# capture_faults.py  Netlist copy and bench include for the capture check
# ============================================================================

import argparse
import re
import sys

GATE_MASTER = "sg13g2_slgcp_1"
SRAM_PREFIX = "RM_IHPSG13_"
CHAINS      = 16
FLOP        = re.compile(r"^sg13g2_sdf")
LATCH       = re.compile(r"^sg13g2_dllrq")
BUFFER      = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER    = re.compile(r"^sg13g2_inv_")
TIES        = {"sg13g2_tiehi": "tie high", "sg13g2_tielo": "tie low"}
OUTPUTS     = {"X", "Y", "Q", "Q_N", "p2c", "L_HI", "L_LO", "GCLK"}

NAME        = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])"
INSTANCE    = re.compile(r"^ (\S+) (\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);\n", re.M | re.S)
CONNECTION  = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|\{[^}]*\})\s*\)")
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"capture_faults: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Instance or net name without the escape of the netlist."""
    return name[1:].rstrip() if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    if text.count("\nendmodule") != 1:
        fail(f"{path} is not one flat module")
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() if not net.startswith("\\") else net
                for pin, net in CONNECTION.findall(body)}
        instances.append({"master": master, "name": name, "pins": pins,
                          "start": match.start(), "end": match.end()})
    if not instances:
        fail(f"no instance read from {path}")
    driven = {}
    for inst in instances:
        for pin, net in inst["pins"].items():
            if pin in OUTPUTS:
                if net in driven:
                    fail(f"net {plain(net)} has two drivers")
                driven[net] = (inst, pin)
    return text, instances, driven


def pad_net(instances, port, pin):
    for inst in instances:
        if inst["master"].startswith("sg13g2_IOPad") and inst["pins"].get("pad") == port:
            return inst, inst["pins"][pin]
    fail(f"no pad cell on port {port}")


def source_of(net, driven):
    """The port or tie cell behind a net, through buffers and inverters."""
    inversions = 0
    for _ in range(100):
        if net not in driven:
            break
        inst, pin = driven[net]
        master = inst["master"]
        if master in TIES:
            return TIES[master]
        if master.startswith("sg13g2_IOPad") and pin == "p2c":
            net = inst["pins"]["pad"]
            break
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return f"logic ({plain(inst['name'])})"
        inversions += bool(INVERTER.match(master))
        net = inst["pins"]["A"]
    return ("inverted " if inversions % 2 else "") + plain(net)


def trace_chains(instances, driven):
    """Chains from scan input to scan output, with each flop's inversions
    between din and its scan input and between its Q and out_data, and
    whether it stands behind a lockup latch."""
    chains = []
    for k in range(CHAINS):
        scan_in, _ = pad_net(instances, f"din[{k}]", "p2c")
        _, net = pad_net(instances, f"out_data[{k}]", "c2p")
        flops = []
        inversions = 0
        for _ in range(len(instances) + 1):
            if net not in driven:
                fail(f"chain {k} is open after {len(flops)} flops")
            inst, _ = driven[net]
            master = inst["master"]
            if inst is scan_in:
                break
            if FLOP.match(master):
                flops.append([inst, inversions, False])
                net = inst["pins"]["SCD"]
            elif LATCH.match(master):
                if not flops:
                    fail(f"chain {k} ends in {plain(inst['name'])}")
                flops[-1][2] = True
                net = inst["pins"]["D"]
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = inst["pins"]["A"]
            else:
                fail(f"chain {k} passes {plain(inst['name'])} ({master})")
        else:
            fail(f"chain {k} loops")
        flops.reverse()
        chains.append([(inst, (inversions - out) % 2, out % 2, behind_latch)
                       for inst, out, behind_latch in flops])
    seen = set()
    for chain in chains:
        for inst, *_ in chain:
            if id(inst) in seen:
                fail(f"{plain(inst['name'])} lies on two chains")
            seen.add(id(inst))
    return chains


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def probe_netlist(text, instances, gates, flops):
    """Each gate enable and each chained flop's scan input reaches its pin
    through a net of its own, so that a forced value acts on that one pin
    and not on the other loads of the net."""
    probes = {}
    for index, gate in enumerate(gates):
        probes[id(gate)] = [("GATE", f"capture_enable_{index}")]
    for index, flop in enumerate(flops):
        probes[id(flop)] = [("SCD", f"capture_scan_in_{index}")]

    first = min(inst["start"] for inst in instances)
    pieces = [text[:first]]
    pieces += [f" wire capture_enable_{index};\n" for index in range(len(gates))]
    pieces += [f" wire capture_scan_in_{index};\n" for index in range(len(flops))]
    reads = []
    position = first
    for inst in sorted((inst for inst in instances if id(inst) in probes), key=lambda inst: inst["start"]):
        statement = text[inst["start"]:inst["end"]]
        for pin, probe in probes[id(inst)]:
            statement, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(inst["pins"][pin].rstrip()) + r"\s*\)",
                                       f".{pin}({probe})", statement)
            if count != 1:
                fail(f"{pin} of {plain(inst['name'])} not rewritten")
            reads.append(f" assign {probe} = {inst['pins'][pin]};\n")
        pieces += [text[position:inst["start"]], statement]
        position = inst["end"]

    # The layout's added nets are declared by their first use, so the
    # probes are driven at the end.
    end = text.rindex("endmodule")
    pieces += [text[position:end]] + reads + [text[end:]]
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Directed loads
# ----------------------------------------------------------------------------

def read_loads(path, flops):
    """Directed loads as (name, mask, value) over the chained flops."""
    names = [plain(flop["name"]) for flop in flops]
    loads = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("0", "1"):
            fail(f"{path}:{number}: expected a load name, 0 or 1 and a flop pattern")
        name, value, pattern = fields
        match = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        hits = [index for index, flop in enumerate(names) if match.match(flop)]
        if not hits:
            fail(f"{path}:{number}: no chained flop matches {pattern}")
        mask, bits = loads.setdefault(name, (0, 0))
        for index in hits:
            mask |= 1 << index
            bits |= int(value) << index
        loads[name] = (mask, bits)
    if not loads:
        fail(f"no directed load in {path}")
    return [(name, mask, bits) for name, (mask, bits) in loads.items()]


# ----------------------------------------------------------------------------
# Bench include
# ----------------------------------------------------------------------------

def unpacked(values, per_line=32):
    rows = [", ".join(str(value) for value in values[i:i + per_line]) for i in range(0, len(values), per_line)]
    return "'{\n    " + ",\n    ".join(rows) + "\n  }"


def bench_include(source, gates, srams, chains, loads):
    flops = [inst for chain in chains for inst, *_ in chain]
    width = len(flops)
    starts = [0]
    for chain in chains:
        starts.append(starts[-1] + len(chain))
    lines = [
        f"// Written by scripts/capture_faults.py from {source}",
        "",
        f"localparam int GATES = {len(gates)};",
        f"localparam int FLOPS = {len(flops)};",
        "",
        "// Flops are numbered chain by chain from the scan input",
        f"localparam int CHAIN_START [{CHAINS + 1}] = {unpacked(starts)};",
        f"localparam bit IN_INVERTED [FLOPS] = {unpacked([inverted for chain in chains for _, inverted, _, _ in chain])};",
        f"localparam bit OUT_INVERTED [FLOPS] = {unpacked([inverted for chain in chains for _, _, inverted, _ in chain])};",
        "",
        "// A falling-edge flop behind a lockup latch captures before the capture",
        "// edge and takes its neighbour's load at the first unload edge, so its",
        "// captured bit never reaches the scan output.",
        f"localparam bit OBSERVED [FLOPS] = {unpacked([int(not behind_latch) for chain in chains for *_, behind_latch in chain])};",
        "",
        f"localparam int DIRECTED = {len(loads)};",
        "string directed_names [DIRECTED] = '{" + ", ".join(f'"{name}"' for name, _, _ in loads) + "};",
        "localparam logic [FLOPS-1:0] DIRECTED_MASK [DIRECTED] = '{",
        ",\n".join(f"  {width}'h{mask:x}" for _, mask, _ in loads),
        "};",
        "localparam logic [FLOPS-1:0] DIRECTED_VALUE [DIRECTED] = '{",
        ",\n".join(f"  {width}'h{bits:x}" for _, _, bits in loads),
        "};",
        "",
        "string gate_names [GATES] = '{",
        ",\n".join(f'  "{plain(gate["name"])}"' for gate in gates),
        "};",
        "",
        "logic [FLOPS-1:0] load_bits;",
        "logic [FLOPS-1:0] flop_state;",
        "",
        "task automatic force_enable(int gate, bit value);",
        "  case (gate)",
    ]
    for index in range(len(gates)):
        lines.append(f"    {index}: if (value) force dut.capture_enable_{index} = 1'b1;"
                     f" else force dut.capture_enable_{index} = 1'b0;")
    lines += ["    default: $fatal(1, \"no gate %0d\", gate);", "  endcase", "endtask", "",
              "task automatic release_enable(int gate);", "  case (gate)"]
    lines += [f"    {index}: release dut.capture_enable_{index};" for index in range(len(gates))]
    lines += ["    default: $fatal(1, \"no gate %0d\", gate);", "  endcase", "endtask", "",
              "function automatic logic enable_value(int gate);", "  case (gate)"]
    lines += [f"    {index}: return dut.capture_enable_{index};" for index in range(len(gates))]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", "",
              "// Every scan input follows load_bits while forced",
              "task automatic force_scan_inputs();"]
    lines += [f"  force dut.capture_scan_in_{index} = load_bits[{index}];" for index in range(len(flops))]
    lines += ["endtask", "", "task automatic read_state();"]
    lines += [f"  flop_state[{index}] = dut.{flop['name'].rstrip()} .Q;" for index, flop in enumerate(flops)]
    lines += ["endtask", "", "task automatic unknown_sram_outputs();"]
    lines += [f"  force dut.{sram['name'].rstrip()} .A_DOUT = 'x;" for sram in srams]
    lines += ["endtask", "", "function automatic int known_sram_outputs();", "  int count = 0;"]
    lines += [f"  count += (|(dut.{sram['name'].rstrip()} .A_DOUT | ~dut.{sram['name'].rstrip()} .A_DOUT)) === 1'b1;"
              for sram in srams]
    lines += ["  return count;", "endfunction", ""]
    return "\n".join(lines)


def prepare(args):
    text, instances, driven = read_netlist(args.netlist)
    gates = sorted((inst for inst in instances if inst["master"] == GATE_MASTER),
                   key=lambda inst: plain(inst["name"]))
    srams = sorted((inst for inst in instances if inst["master"].startswith(SRAM_PREFIX)),
                   key=lambda inst: plain(inst["name"]))
    if not gates:
        fail(f"no {GATE_MASTER} in {args.netlist}")
    if not srams:
        fail(f"no SRAM in {args.netlist}")
    if re.search(r"\bcapture_(enable|scan_in)_\d+\b", text):
        fail(f"{args.netlist} already has capture probes")
    for inst, pins in [(gate, ("GATE", "SCE", "CLK", "GCLK")) for gate in gates] + [(sram, ("A_DOUT",)) for sram in srams]:
        for pin in pins:
            if pin not in inst["pins"]:
                fail(f"{plain(inst['name'])} has no {pin} connection")

    chains = trace_chains(instances, driven)
    flops = [inst for chain in chains for inst, *_ in chain]
    loads = read_loads(args.loads, flops)
    with open(args.out_netlist, "w") as out:
        out.write(probe_netlist(text, instances, gates, flops))
    with open(args.out_include, "w") as out:
        out.write(bench_include(args.netlist, gates, srams, chains, loads))
    with open(args.out_gates, "w") as out:
        for index, gate in enumerate(gates):
            out.write(f"{index} {plain(gate['name'])} {source_of(gate['pins']['SCE'], driven)}\n")
    print(f"{len(gates)} clock gates, {len(srams)} SRAMs, {len(flops)} flops on {CHAINS} chains"
          f" ({', '.join(str(len(chain)) for chain in chains)}), {len(loads)} directed loads")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

FAULTS = ("stuck-at-0", "stuck-at-1")
LEVELS = ("anguilla", "anguilla_lf", "anguilla_eco", "anguilla_lf_eco", "anguilla_100")

LOG_LINES = {
    "shifted": re.compile(r"^shifted load and unload of (.+): (\d+) flops observed, (\d+) errors$"),
    "direct":  re.compile(r"^direct loads: (\d+), (\d+) not held or with known SRAM data$"),
    "good":    re.compile(r"^good machine: (\d+) of (\d+) observed bits known$"),
    "opens":   re.compile(r"^directed (\S+) opens( \S+)*$"),
    "enable":  re.compile(r"^enable (\S+): 0 in (\d+), 1 in (\d+), unknown in (\d+) loads$"),
    "fault":   re.compile(r"^fault (\S+) (stuck-at-[01]) (?:detected by (.+), (\d+) loads|(undetected))$"),
    "size":    re.compile(r"^(\d+) loads, (\d+) flops, (\d+) machines$"),
    "summary": re.compile(r"^capture: (\d+) of (\d+) faults detected \((\d+) gates\)$"),
    "problem": re.compile(r"^(shifted (load|unload): .*|direct (load|capture) .*|.*: \d+ SRAMs give known read data)$"),
}
BENCH_WORDS = re.compile(r"^(shifted|direct|good|enable|fault|capture:|\d+ loads)\b")


def read_undetectable(path):
    """Listed faults of each level, with their reasons."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[1] not in FAULTS:
            fail(f"{path}:{number}: expected levels, a fault, a gate and a reason")
        levels, fault, gate, reason = fields
        for level in levels.split(","):
            if level not in LEVELS:
                fail(f"{path}:{number}: no level {level}")
            if (level, gate, fault) in listed:
                fail(f"{path}:{number}: {gate} {fault} is listed twice for {level}")
            listed[(level, gate, fault)] = reason
    return listed


def judge(args):
    gates = {}
    for line in open(args.gates):
        index, name, source = line.rstrip("\n").split(" ", 2)
        gates[name] = {"index": int(index), "source": source}
    if not gates:
        fail(f"no gate in {args.gates}")
    listed = read_undetectable(args.undetectable)

    found = {key: [] for key in LOG_LINES}
    for line in open(args.log):
        line = line.rstrip("\n")
        if re.match(r"^(ERROR|FATAL|Error|Fatal)\b", line):
            fail(f"the bench reported: {line}")
        for key, pattern in LOG_LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            if BENCH_WORDS.match(line):
                fail(f"unparsed line in {args.log}: {line}")

    for key in ("shifted", "direct", "good", "size", "summary"):
        if len(found[key]) != 1:
            fail(f"{args.log} has {len(found[key])} {key} lines, expected one")
    for problem in found["problem"]:
        print(f"bench: {problem[0]}")
    load, observed, errors = found["shifted"][0]
    if int(errors):
        fail(f"shifted load and unload of {load} disagree with direct access in {errors} bits")
    if int(found["direct"][0][1]):
        fail(f"{found['direct'][0][1]} direct loads not held or with known SRAM data")

    enables = {}
    for name, *counts in found["enable"]:
        if name not in gates or name in enables:
            fail(f"enable line of unknown or repeated gate {name}")
        enables[name] = "/".join(counts)
    results = {}
    for name, fault, load, hits, undetected in found["fault"]:
        if name not in gates or (name, fault) in results:
            fail(f"fault line of unknown or repeated gate {name} {fault}")
        results[(name, fault)] = None if undetected else (load, int(hits))
    if set(enables) != set(gates) or len(results) != 2 * len(gates):
        fail(f"{args.log} covers {len(enables)} enables and {len(results)} faults of {len(gates)} gates")
    detected = sum(result is not None for result in results.values())
    summary = tuple(int(value) for value in found["summary"][0])
    if summary != (detected, 2 * len(gates), len(gates)):
        fail(f"summary {summary} disagrees with the fault lines ({detected} detected)")

    # Table
    missing = []
    stale = []
    width = max(len(name) for name in gates)
    print(f"{'Gate instance':<{width}}  {'SCE from':<12}  {'Enable 0/1/X':<14}  {'Stuck-at-0':<24}  Stuck-at-1")
    for name in sorted(gates, key=lambda name: gates[name]["index"]):
        cells = []
        for fault in FAULTS:
            result = results[(name, fault)]
            is_listed = (args.level, name, fault) in listed
            if result is None:
                cells.append("undetected, listed" if is_listed else "undetected")
                if not is_listed:
                    missing.append(f"{name} {fault}")
            else:
                cells.append(f"{result[0]} ({result[1]} loads)")
                if is_listed:
                    stale.append(f"{name} {fault}")
        print(f"{name:<{width}}  {gates[name]['source']:<12}  {enables[name]:<14}  {cells[0]:<24}  {cells[1]}")
    for level, name, fault in listed:
        if level == args.level and name not in gates:
            stale.append(f"{name} {fault} (no such gate)")

    print(f"{found['size'][0][0]} loads, {observed} flops observed, {found['good'][0][0]} of {found['good'][0][1]}"
          f" good-machine bits known, shifted load and unload agree")
    undetected = 2 * len(gates) - detected
    listed_here = undetected - len(missing)
    print(f"capture: {detected} of {2 * len(gates)} faults detected ({len(gates)} gates)")
    if not args.require:
        print(f"capture: {undetected} undetected, reported at {args.level} and not judged")
        return
    print(f"capture: {listed_here} of {undetected} undetected faults listed in {args.undetectable}")
    for entry in stale:
        print(f"listed as undetectable but detected or absent at {args.level}: {entry}")
    for entry in missing:
        print(f"undetected and not listed: {entry}")
    if missing or stale:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--loads", required=True)
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--out-include", required=True)
    command.add_argument("--out-gates", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--log", required=True)
    command.add_argument("--gates", required=True)
    command.add_argument("--undetectable", required=True)
    command.add_argument("--level", required=True, choices=LEVELS)
    command.add_argument("--require", action="store_true",
                         help="fail unless every undetected fault is listed for the level")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
