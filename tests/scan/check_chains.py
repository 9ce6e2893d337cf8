import argparse
import json
import re
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB)")
counts = {"passed": 0, "failed": 0}


def check(ok, name, detail=""):
    if ok:
        counts["passed"] += 1
        print(f"PASS {name}")
    else:
        counts["failed"] += 1
        print(f"FAIL {name}: {detail}")
    return ok


def master_name(inst):
    return inst.getMaster().getName()


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_net(net):
    """Walks back over buffers to the net that the logic drives."""
    for _ in range(64):
        source = driver(net)
        if not isinstance(source, odb.dbITerm) or not BUFFER.match(master_name(source.getInst())):
            return net
        net = source.getInst().findITerm("A").getNet()
    return net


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


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("chains")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    definition = json.load(open(args.chains))
    chains = definition["chains"]
    flops = {inst.getName(): inst for inst in block.getInsts() if master_name(inst).startswith("SDF")}

    # output gates: scan_out ports back over buffers to an AND with scan_en
    scan_enable = block.findBTerm("scan_en").getNet()
    gates = {}
    for chain in chains:
        port = block.findBTerm(chain["scan_out"])
        net = source_net(port.getNet())
        source = driver(net)
        inst = source.getInst() if isinstance(source, odb.dbITerm) else None
        ok = inst is not None and master_name(inst).startswith("AND2")
        detail = "driven by " + (master_name(inst) if inst else "nothing")
        if ok:
            inputs = {pin: source_net(inst.findITerm(pin).getNet()) for pin in ("A", "B")}
            enabled = [pin for pin, net in inputs.items() if net.getName() == scan_enable.getName()]
            ok = len(enabled) == 1
            detail = "no input on scan_en"
            if ok:
                gates[inst.getName()] = (chain["name"], "B" if enabled == ["A"] else "A")
        check(ok, f"{chain['scan_out']} driven by an AND with scan_en", detail)

    def scan_loads(net, depth=0):
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = master_name(inst)
            if master.startswith("SDF") and pin == "SI":
                loads.append(iterm)
            elif master.startswith("DLL") and pin == "D":
                loads.append(iterm)
            elif inst.getName() in gates and gates[inst.getName()][1] == pin:
                loads.append(iterm)
            elif BUFFER.match(master) and depth < 64:
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    loads += scan_loads(output, depth + 1)
        return loads

    # trace every chain from its scan_in port
    visited = {}
    lengths = []
    for chain in chains:
        name = chain["name"]
        net = block.findBTerm(chain["scan_in"]).getNet()
        elements = []
        end = None
        problem = ""
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                problem = f"{net.getName()} has {len(loads)} scan loads"
                break
            inst = loads[0].getInst()
            if inst.getName() in gates:
                end = inst.getName()
                break
            if any(element is inst for element in elements):
                problem = f"loop at {inst.getName()}"
                break
            elements.append(inst)
            net = inst.findITerm("QN" if master_name(inst).startswith("SDF") else "Q").getNet()
        check(end is not None and gates[end][0] == name, f"{name} runs from {chain['scan_in']} to {chain['scan_out']}",
              problem or f"ends at {end}")

        traced = []
        parity = 0
        for inst in elements:
            lockup = master_name(inst).startswith("DLL")
            traced.append((inst.getName(), "lockup" if lockup else "flop", parity))
            if not lockup:
                parity ^= 1
        listed = [(element["name"], element["kind"], element["parity"]) for element in chain["elements"]]
        mismatch = next((index for index, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]), None)
        check(traced == listed and chain["scan_out_parity"] == parity, f"{name} definition matches the netlist",
              f"{len(traced)} traced, {len(listed)} listed, first difference at element {mismatch}")

        chain_flops = [inst for inst in elements if master_name(inst).startswith("SDF")]
        lengths.append(len(chain_flops))
        check(len(chain_flops) == chain["length"], f"{name} length {chain['length']}", f"{len(chain_flops)} traced")
        for inst in chain_flops:
            visited.setdefault(inst.getName(), []).append(name)

        # clock crossings and their lockup latches
        roots = [clock_root(inst.findITerm("CLK").getNet()) for inst in elements]
        crossings = 0
        bad = []
        last_flop = None
        for index, inst in enumerate(elements):
            if master_name(inst).startswith("DLL"):
                before = elements[index - 1] if index > 0 else None
                after = elements[index + 1] if index + 1 < len(elements) else None
                if not (before and after and master_name(before).startswith("SDF")
                        and roots[index - 1] == roots[index] != roots[index + 1]):
                    bad.append(f"latch {inst.getName()} is not clocked from its launching flop")
                continue
            if last_flop is not None and roots[last_flop] != roots[index]:
                crossings += 1
                if not master_name(elements[index - 1]).startswith("DLL"):
                    bad.append(f"no lockup before {inst.getName()}")
            last_flop = index
        unknown = [inst.getName() for inst, root in zip(elements, roots) if root not in ("clk", "reg_clk")]
        check(crossings <= 1 and not bad and not unknown,
              f"{name} crosses between clock trees {crossings} times, each through a lockup latch",
              "; ".join(bad + [f"clock of {n} not found" for n in unknown[:3]]))

        wire = 0.0
        points = [centre(inst) for inst in elements]
        box = block.findBTerm(chain["scan_in"]).getBBox()
        points.insert(0, (box.xMin(), box.yMin()))
        points.append(centre(block.findInst(end)) if end else points[-1])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wire += abs(x1 - x0) + abs(y1 - y0)
        print(f"INFO {name}: {len(chain_flops)} flops, {len(elements) - len(chain_flops)} lockup latches, "
              f"{wire / dbu:.0f} um of chain wire by centres")

    # every flop on exactly one chain
    missing = [name for name in flops if name not in visited]
    repeated = [name for name, owners in visited.items() if len(owners) > 1]
    check(not missing and not repeated, f"every one of {len(flops)} scan flops on exactly one chain",
          f"{len(missing)} missing, {len(repeated)} repeated, e.g. {(missing + repeated)[:2]}")
    check(len(chains) == 8 and lengths and max(lengths) - min(lengths) <= 1,
          f"eight chains of equal length ({min(lengths, default=0)} to {max(lengths, default=0)})",
          f"lengths {lengths}")

    floating = [name for name, inst in flops.items()
                if inst.findITerm("SI").getNet() is None or driver(inst.findITerm("SI").getNet()) is None]
    check(not floating, "no floating SI", f"{len(floating)} floating, e.g. {floating[:2]}")

    ties = [inst.getName() for inst in block.getInsts() if master_name(inst).startswith("TIE")
            and any(iterm.getNet() is not None and any(bterm.getName().startswith("scan_out")
                                                      for bterm in iterm.getNet().getBTerms())
                    for iterm in inst.getITerms())]
    check(not ties, "no tie cell on scan_out", ", ".join(ties))

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


main()
