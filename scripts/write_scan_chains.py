import argparse
import json
import re
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CHAIN_COUNT = 8


class ChainError(Exception):
    pass


def master_name(inst):
    return inst.getMaster().getName()


def netlist_name(name):
    """The database escapes brackets in flattened instance names, the netlist does not."""
    return name.replace("\\[", "[").replace("\\]", "]")


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_net(net):
    for _ in range(64):
        source = driver(net)
        if not isinstance(source, odb.dbITerm) or not BUFFER.match(master_name(source.getInst())):
            return net
        net = source.getInst().findITerm("A").getNet()
    raise ChainError(f"more than 64 buffers behind {net.getName()}")


def clock_root(net):
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if master_name(inst).startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master_name(inst)):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net, gates, inverted=0, depth=0):
    """Scan data loads of a net, through buffers and inverters, with the inversions on the way."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = master_name(inst)
        if master.startswith("SDF") and pin == "SI":
            loads.append((iterm, inverted))
        elif master.startswith("DLL") and pin == "D":
            loads.append((iterm, inverted))
        elif inst.getName() in gates and gates[inst.getName()][1] == pin:
            loads.append((iterm, inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and depth < 64:
            output = inst.findITerm("Y").getNet()
            if output is not None:
                loads += scan_loads(output, gates, inverted ^ bool(INVERTER.match(master)), depth + 1)
    return loads


def output_gates(block, scan_enable):
    """scan_out[k] back over buffers to an AND gate with one input on scan_en."""
    gates = {}
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_out[{chain}]")
        if port is None:
            raise ChainError(f"no port scan_out[{chain}]")
        source = driver(source_net(port.getNet()))
        inst = source.getInst() if isinstance(source, odb.dbITerm) else None
        if inst is None or not master_name(inst).startswith("AND2"):
            raise ChainError(f"scan_out[{chain}] is not driven by an AND gate over buffers")
        enabled = [pin for pin in ("A", "B")
                   if source_net(inst.findITerm(pin).getNet()).getName() == scan_enable.getName()]
        if len(enabled) != 1:
            raise ChainError(f"{inst.getName()} does not take scan_en on exactly one input")
        gates[inst.getName()] = (chain, "B" if enabled == ["A"] else "A")
    return gates


def trace(block, chain, gates):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None:
        raise ChainError(f"no port scan_in[{chain}]")
    net = port.getNet()
    parity = 0
    elements = []
    seen = set()
    while True:
        loads = scan_loads(net, gates)
        if len(loads) != 1:
            raise ChainError(f"chain {chain}: {net.getName()} has {len(loads)} scan loads")
        iterm, inverted = loads[0]
        parity ^= inverted
        inst = iterm.getInst()
        if inst.getName() in gates:
            if gates[inst.getName()][0] != chain:
                raise ChainError(f"chain {chain} ends at {inst.getName()}, the gate of scan_out[{gates[inst.getName()][0]}]")
            return elements, inst.getName(), parity
        if inst.getName() in seen:
            raise ChainError(f"chain {chain} loops at {inst.getName()}")
        seen.add(inst.getName())
        lockup = master_name(inst).startswith("DLL")
        clock = clock_root(inst.findITerm("CLK").getNet())
        if clock is None:
            raise ChainError(f"no clock port found behind {inst.getName()}/CLK")
        elements.append({"name": inst.getName(), "kind": "lockup" if lockup else "flop", "clock": clock,
                         "parity": parity})
        # an SDFH drives only QN, a lockup latch its Q
        if lockup:
            net = inst.findITerm("Q").getNet()
        else:
            net = inst.findITerm("QN").getNet()
            parity ^= 1
        if net is None:
            raise ChainError(f"the scan output of {inst.getName()} is unconnected")


def compare(chain, traced, listed):
    """Differences between a traced chain and its entry in the flow's chain file."""
    problems = []
    for key in ("scan_in", "scan_out", "length", "scan_out_parity", "output_gate"):
        if traced[key] != listed.get(key):
            problems.append(f"{key} traced {traced[key]}, listed {listed.get(key)}")
    fields = ("name", "kind", "clock", "parity")
    ours = [tuple(element[field] for field in fields) for element in traced["elements"]]
    theirs = [tuple(element.get(field) for field in fields) for element in listed.get("elements", [])]
    if ours != theirs:
        index = next((i for i, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]), min(len(ours), len(theirs)))
        problems.append(f"{len(ours)} elements traced, {len(theirs)} listed, first difference at element {index}")
    return [f"chain{chain}: {problem}" for problem in problems]


def write(path, design, chains):
    lines = ["# generated by make views (scripts/write_scan_chains.py) from the final layout",
             f"design {design}", "scan_enable scan_en high", f"chains {len(chains)}"]
    for chain in chains:
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} length {chain['length']} "
                     f"lockups {lockups} scan_out_parity {chain['scan_out_parity']} "
                     f"output_gate {chain['output_gate']}")
        bit = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                position = str(bit)
                bit += 1
            else:
                position = "-"
            lines.append(f"{element['kind']} {position} {element['clock']} {element['parity']} "
                         f"{netlist_name(element['name'])}")
        lines.append(f"end {chain['index']}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("chains_json")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    problems = []
    try:
        scan_enable = block.findBTerm("scan_en")
        if scan_enable is None:
            raise ChainError("no port scan_en")
        gates = output_gates(block, scan_enable.getNet())
        chains = []
        for chain in range(CHAIN_COUNT):
            elements, gate, parity = trace(block, chain, gates)
            # the output gate is an AND, so it adds no inversion
            chains.append({"index": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                           "length": sum(1 for element in elements if element["kind"] == "flop"),
                           "scan_out_parity": parity, "output_gate": gate, "elements": elements})
    except ChainError as error:
        print(f"FAIL scan chains: {error}")
        sys.exit(1)

    # every scan flop on exactly one chain
    flops = {inst.getName() for inst in block.getInsts() if master_name(inst).startswith("SDF")}
    on_chains = [element["name"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"]
    if sorted(on_chains) != sorted(flops):
        missing = flops - set(on_chains)
        problems.append(f"{len(flops)} scan flops, {len(on_chains)} on chains, {len(missing)} on none")

    # the flow's own chain file must agree with the netlist
    listed = json.load(open(args.chains_json))
    by_name = {entry["name"]: entry for entry in listed.get("chains", [])}
    if len(by_name) != CHAIN_COUNT:
        problems.append(f"{args.chains_json} lists {len(by_name)} chains")
    for chain in chains:
        entry = by_name.get(f"chain{chain['index']}")
        if entry is None:
            problems.append(f"chain{chain['index']} is not in {args.chains_json}")
        else:
            problems += compare(chain["index"], chain, entry)

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    write(args.output, block.getName(), chains)
    for chain in chains:
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        print(f"chain {chain['index']}: {chain['length']} flops, {lockups} lockup latches, "
              f"scan_out parity {chain['scan_out_parity']}")
    print(f"PASS {len(chains)} chains traced and equal to {args.chains_json}, written to {args.output}")


main()
