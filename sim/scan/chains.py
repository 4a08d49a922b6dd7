#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICGx\d+\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
BIT = re.compile(r"\\\S+|[^\s,{}]+")

Netlist = collections.namedtuple("Netlist", "name path ports cells loads aliases")
Chain = collections.namedtuple("Chain", "flops inverters blocks problem parts")
Block = collections.namedtuple("Block", "chains scan_flops")


def parse(path):
    """The module name, its port widths, cells as {name: (master, {pin: net})} and
    nets as {net: [(name, pin)]}. A bus pin wired to a concatenation is split into
    its bits, so that a block's scan_in[j] is a pin of its own."""
    text = path.read_text()
    name = MODULE.match(text).group(1)
    body = text[text.index(");") + 2:]
    ports = {}
    cells = {}
    loads = collections.defaultdict(list)
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        port = PORT.match(statement)
        if port:
            ports[port.group(4)] = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            continue
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[assign.group(2).strip()] = assign.group(1).strip()
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        master, instance_name, pins = instance.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = BIT.findall(net)
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                connections[pin] = net
        cells[instance_name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((instance_name, pin))
    return Netlist(name, path, ports, cells, loads, aliases)


def following(net, netlist, blocks):
    """The scan inputs, block chain inputs and scan_out ports that a net reaches
    through buffers and inverters, each with the number of inverters on the way."""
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
        if net in netlist.aliases:
            pending.append((netlist.aliases[net], inverted))
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.cells[name]
            rank = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in blocks and rank:
                found.append(("block", (name, int(rank.group(1))), inverted))
            elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                pending.append((connections["Y"], inverted + step))
    return found


def trace(chain, netlist, blocks):
    """Flop and inverter counts of one chain, the block chains it passes through,
    and the reason it stops if it does. The scan flop has an inverted output only,
    so the parity of a chain is its flop count plus its inverters."""
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = 0
    inverters = 0
    passed = []
    parts = []
    visited = set()
    while True:
        found = following(net, netlist, blocks)
        ports = [item for item in found if item[0] == "port"]
        nexts = [item for item in found if item[0] != "port"]
        if ports and ports[0][1] == target and not nexts:
            return Chain(flops, inverters + ports[0][2], passed, None, parts)
        if len(nexts) != 1:
            where = f"after {flops} flops at net {net.strip()}"
            if not nexts:
                return Chain(flops, inverters, passed, f"reaches no scan input {where}", parts)
            return Chain(flops, inverters, passed, f"branches to {len(nexts)} scan inputs {where}", parts)
        kind, name, inverted = nexts[0]
        if name in visited:
            return Chain(flops, inverters, passed, f"loops back to {name}", parts)
        visited.add(name)
        inverters += inverted

        # A block chain counts as its own flops and inverters, and the trace goes on
        # from the block's scan_out of the same rank.
        if kind == "block":
            instance, rank = name
            block = blocks[netlist.cells[instance][0]]
            if rank >= len(block.chains):
                return Chain(flops, inverters, passed, f"enters {instance} at scan_in[{rank}], which has no chain", parts)
            inner = block.chains[rank]
            if inner.problem:
                return Chain(flops, inverters, passed, f"enters {instance} chain {rank}, which {inner.problem}", parts)
            flops += inner.flops
            inverters += inner.inverters
            passed.append(name)
            parts.append([f"{instance} chain {rank}", inner.flops])
            net = netlist.cells[instance][1].get(f"scan_out[{rank}]")
            if net is None:
                return Chain(flops, inverters, passed, f"leaves {instance} chain {rank} to nothing", parts)
            continue

        flops += 1
        if not parts or parts[-1][0] != "own":
            parts.append(["own", 0])
        parts[-1][1] += 1
        net = netlist.cells[name][1].get("QN")
        if net is None:
            return Chain(flops, inverters, passed, f"flop {name} drives nothing", parts)


def enable_reach(netlist, blocks):
    """What scan_en reaches through buffers and inverters: scan flop SE pins, clock
    gate SE pins and block scan_en pins, each as (true, inverted) counts."""
    reached = {"scan flops": [0, 0], "clock gates": [0, 0], "block scan_en pins": [0, 0]}
    pending = [("scan_en", 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.aliases:
            pending.append((netlist.aliases[net], inverted))
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SE":
                reached["scan flops"][inverted % 2] += 1
            elif CLOCK_GATE.match(master) and pin == "SE":
                reached["clock gates"][inverted % 2] += 1
            elif master in blocks and pin == "scan_en":
                reached["block scan_en pins"][inverted % 2] += 1
            elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                pending.append((connections["Y"], inverted + step))
    return reached


def check(netlist, blocks, label):
    """Traces every chain of a netlist and checks scan_en. Returns the chains, the
    scan flop count with those of the blocks placed in it, and the fault count."""
    masters = collections.Counter(master for master, _ in netlist.cells.values())
    own_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    gates = sum(count for master, count in masters.items() if CLOCK_GATE.match(master))
    instances = {master: count for master, count in masters.items() if master in blocks}
    scan_flops = own_flops + sum(count * blocks[master].scan_flops for master, count in instances.items())
    chain_count = netlist.ports.get("scan_in", 0)
    if scan_flops == 0 or chain_count == 0:
        print(f"chains: {label}no scan flop or no scan_in port in {netlist.path}")
        return [], scan_flops, 1

    faults = 0
    chains = [trace(chain, netlist, blocks) for chain in range(chain_count)]
    for chain, result in enumerate(chains):
        # The order of own flops and block chains, where a block is on the chain.
        through = ""
        if result.blocks:
            through = ", " + " then ".join(f"{flops} own flops" if part == "own" else f"{part} ({flops} flops)"
                                            for part, flops in result.parts)
        if result.problem:
            faults += 1
            print(f"chains: {label}chain {chain} {result.problem}")
        else:
            print(f"chains: {label}chain {chain} has {result.flops} flops and {result.inverters} inverters{through}")

    # CHAIN COVER
    # Every scan flop, and every chain of every block placed here, must be on
    # exactly one chain. Only checked where every chain was traced.
    if not faults:
        held = sum(chain.flops for chain in chains)
        if held != scan_flops:
            faults += 1
            print(f"chains: {label}the chains hold {held} of {scan_flops} scan flops")
        used = collections.Counter(name for chain in chains for name in chain.blocks)
        placed = sorted((name, master) for name, (master, _) in netlist.cells.items() if master in blocks)
        for instance, master in placed:
            for rank in range(len(blocks[master].chains)):
                if used[(instance, rank)] != 1:
                    faults += 1
                    print(f"chains: {label}{instance} chain {rank} is on {used[(instance, rank)]} chains")

    # SCAN ENABLE
    # Clock gates count too, because a gate left off in shift stops its flops.
    reached = enable_reach(netlist, blocks)
    totals = {"scan flops": own_flops, "clock gates": gates, "block scan_en pins": sum(instances.values())}
    for noun, total in totals.items():
        enabled, inverted = reached[noun]
        if enabled != total or inverted:
            faults += 1
            print(f"chains: {label}scan_en reaches {enabled} of {total} {noun}, and {inverted} inverted")
    print(f"chains: {label}scan_en reaches " + ", ".join(f"{reached[noun][0]} {noun}" for noun in totals if totals[noun]))

    return chains, scan_flops, faults


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths and parities for the shift testbench")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--block", type=pathlib.Path, action="append", default=[],
                        help="netlist of a hardened block that the chains pass through")
    parser.add_argument("--header", type=pathlib.Path, required=True,
                        help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    # BLOCKS
    # A block's chains are traced in its own netlist first. Its faults count, and a
    # chain of the top that enters a broken block chain is broken too.
    faults = 0
    blocks = {}
    for path in args.block:
        block = parse(path)
        chains, scan_flops, block_faults = check(block, {}, f"{block.name} ")
        print(f"chains: {block.name} {'FAIL' if block_faults else 'PASS'} ({scan_flops} scan flops, {len(chains)} chains)")
        faults += block_faults
        blocks[block.name] = Block(chains, scan_flops)

    # TOP
    netlist = parse(args.netlist)
    chains, scan_flops, top_faults = check(netlist, blocks, "")
    faults += top_faults
    if not chains:
        print(f"chains: FAIL ({args.netlist})")
        return 1

    # A chain that cannot be traced is expected to hold the scan flops that the
    # traced chains leave over, shared equally where several are broken, with only
    # its flops inverting. The shift is still simulated, so that the fault shows
    # there too.
    broken = [rank for rank, chain in enumerate(chains) if chain.problem]
    leftover = scan_flops - sum(chain.flops for chain in chains if not chain.problem)
    lengths = []
    inverts = []
    for rank, chain in enumerate(chains):
        if chain.problem:
            index = broken.index(rank)
            share = max(1, (index + 1) * leftover // len(broken) - index * leftover // len(broken))
            print(f"chains: chain {rank} is expected to hold {share} flops")
            lengths.append(share)
            inverts.append(share % 2)
        else:
            lengths.append(chain.flops)
            inverts.append((chain.flops + chain.inverters) % 2)

    sources = " and ".join(str(path) for path in [args.netlist, *args.block])
    items = ", ".join(str(length) for length in lengths)
    parities = ", ".join(f"1'b{invert}" for invert in inverts)
    args.header.parent.mkdir(parents=True, exist_ok=True)
    args.header.write_text(
        f"// Generated by sim/scan/chains.py from {sources}; not for editing.\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{items}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{parities}}};\n")

    print(f"chains: {'FAIL' if faults else 'PASS'} ({scan_flops} scan flops, {len(chains)} chains)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
