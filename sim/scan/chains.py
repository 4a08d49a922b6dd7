#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def parse(path):
    """Cells as {name: (master, {pin: net})} and nets as {net: [(name, pin)]}."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = collections.defaultdict(list)
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[assign.group(2).strip()] = assign.group(1).strip()
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        master, name, pins = instance.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return cells, loads, aliases


def following(net, cells, loads, aliases):
    """The scan inputs and scan_out ports that a net reaches through buffers and
    inverters, each with the number of inverters on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        if net in aliases:
            pending.append((aliases[net], inverted))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                pending.append((connections["Y"], inverted + step))
    return found


def trace(chain, cells, loads, aliases):
    """Flop and inverter counts of one chain, with the reason it stops if it does.
    The scan flop has an inverted output only, so the parity of a chain is its flop
    count plus its inverters."""
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = 0
    inverters = 0
    visited = set()
    while True:
        found = following(net, cells, loads, aliases)
        ports = [item for item in found if item[0] == "port"]
        nexts = [item for item in found if item[0] == "flop"]
        if ports and ports[0][1] == target and not nexts:
            inverters += ports[0][2]
            return flops, inverters, None
        if len(nexts) != 1:
            where = f"after {flops} flops at net {net.strip()}"
            if not nexts:
                return flops, inverters, f"reaches no scan input {where}"
            return flops, inverters, f"branches to {len(nexts)} scan inputs {where}"
        kind, name, inverted = nexts[0]
        if name in visited:
            return flops, inverters, f"loops back to {name}"
        visited.add(name)
        flops += 1
        inverters += inverted
        net = cells[name][1].get("QN")
        if net is None:
            return flops, inverters, f"flop {name} drives nothing"


def enable_reach(cells, loads, aliases):
    """Scan flops whose SE scan_en reaches through buffers and inverters, as
    (true, inverted) counts."""
    reached = [0, 0]
    pending = [("scan_en", 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            pending.append((aliases[net], inverted))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SE":
                reached[inverted % 2] += 1
            elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                pending.append((connections["Y"], inverted + step))
    return reached


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths and parities for the shift testbench")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--header", type=pathlib.Path, required=True,
                        help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    cells, loads, aliases = parse(args.netlist)
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    if scan_flops == 0:
        sys.exit(f"chains: no scan flop in {args.netlist}")

    faults = 0
    lengths = []
    inverts = []
    for chain in range(args.chains):
        share = (chain + 1) * scan_flops // args.chains - chain * scan_flops // args.chains
        flops, inverters, problem = trace(chain, cells, loads, aliases)

        # A chain that cannot be traced is expected to be an equal share of the scan
        # flops, as the stitching cuts them, with only its flops inverting. The shift
        # is still simulated, so that the fault shows there too.
        if problem:
            faults += 1
            print(f"chains: chain {chain} {problem}; expecting {share} flops")
            lengths.append(share)
            inverts.append(share % 2)
        else:
            print(f"chains: chain {chain} has {flops} flops and {inverters} inverters")
            lengths.append(flops)
            inverts.append((flops + inverters) % 2)

    if not faults and sum(lengths) != scan_flops:
        faults += 1
        print(f"chains: the chains hold {sum(lengths)} of {scan_flops} scan flops")

    enabled, inverted = enable_reach(cells, loads, aliases)
    if enabled != scan_flops or inverted:
        faults += 1
        print(f"chains: scan_en reaches {enabled} of {scan_flops} scan flops, and {inverted} inverted")

    items = ", ".join(str(length) for length in lengths)
    parities = ", ".join(f"1'b{invert}" for invert in inverts)
    args.header.parent.mkdir(parents=True, exist_ok=True)
    args.header.write_text(
        f"// Generated by sim/scan/chains.py from {args.netlist}; not for editing.\n"
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{items}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{parities}}};\n")

    print(f"chains: {'FAIL' if faults else 'PASS'} ({scan_flops} scan flops, {args.chains} chains)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
