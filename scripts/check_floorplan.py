import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

import flow_outline

ROOT = Path(__file__).resolve().parent.parent
MACRO = "fakeram_256x64"
MAX_ASPECT = 1.3
MAX_UTILIZATION = 0.70
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SPARE_NAME = re.compile(r"(spare_\d+_\d+)_(tie|\w+_\d+)$")
SPARE_SAMPLE = 0.25

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def interface_edges():
    """Port name to (edge, table position) from the port table of the interface manual."""
    text = (ROOT / "doc" / "interface.rst").read_text()
    table = text.split("\nPorts\n-----\n", 1)[1].split("\nHandshakes\n", 1)[0]
    rows = []
    for line in table.splitlines():
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif rows and re.match(r"^     -( |$)", line):
            rows[-1].append(line[6:].strip())
        elif rows and line.startswith("       "):
            rows[-1][-1] += " " + line.strip()
    edges = {}
    for cells in rows[1:]:
        for name in re.findall(r"``(\w+)``", cells[0]):
            edges[name] = (cells[4], len(edges))
    return edges


def box_um(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def bank_index(name):
    match = re.search(r"\[(\d+)\]", name) or re.search(r"(\d+)\D*$", name)
    return int(match.group(1))


def check_outline(block, dbu, config, args):
    site = block.getRows()[0].getSite()
    try:
        die, core = flow_outline.expected_boxes(args, config, dbu, site.getWidth(), site.getHeight())
    except ValueError as error:
        fail(str(error))
    else:
        for name, box, expected in (("die", block.getDieArea(), die), ("core", block.getCoreArea(), core)):
            actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            line, same = flow_outline.compare(name, actual, expected, dbu)
            if same:
                print(line)
            else:
                fail(line)

    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    aspect = max(width, height) / min(width, height)
    if aspect > MAX_ASPECT:
        fail(f"core {width:.2f} x {height:.2f} um has aspect ratio {aspect:.2f}, more than {MAX_ASPECT}")
    used = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight()
        for inst in block.getInsts()
        if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL")
    )
    utilization = used / (core.dx() * core.dy())
    print(f"core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")
    if utilization > MAX_UTILIZATION:
        fail(f"utilization {100 * utilization:.1f}% is above {100 * MAX_UTILIZATION:.0f}%")


def check_macros(block, dbu, config):
    core = block.getCoreArea()
    die = block.getDieArea()
    channel = float(config["MACRO_CHANNEL"])
    halo = round(float(config["MACRO_ROW_HALO"]) * dbu)
    row_height = block.getRows()[0].getSite().getHeight()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if not macros:
        fail(f"no {MACRO} instance")
        return []
    macros.sort(key=lambda inst: bank_index(inst.getName()))

    for inst in macros:
        box = inst.getBBox()
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"{inst.getName()} at {box_um(box, dbu)} is outside the core")
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            fail(f"{inst.getName()} is outside the die")
        grid = block.getTech().getManufacturingGrid()
        origin = inst.getOrigin()
        if origin[0] % grid or origin[1] % grid:
            fail(f"{inst.getName()} is off the manufacturing grid")
    for first, inst in enumerate(macros):
        for other in macros[first + 1:]:
            if overlaps(inst.getBBox(), other.getBBox()):
                fail(f"{inst.getName()} overlaps {other.getName()}")

    north = [inst for inst in macros if core.yMax() - inst.getBBox().yMax() < row_height]
    south = [inst for inst in macros if inst.getBBox().yMin() - core.yMin() < row_height]
    for inst in macros:
        if inst not in north and inst not in south:
            fail(f"{inst.getName()} at {box_um(inst.getBBox(), dbu)} is not flush with the north or south core edge")
    width = macros[0].getMaster().getWidth()
    pair_width = 2 * width + round(channel * dbu)
    north_pairs = min(4, (core.dx() - 2 * halo) // pair_width)
    if len(north) != min(len(macros), 2 * north_pairs):
        fail(f"{len(north)} macros in the north row, where {north_pairs} pairs fit")

    for row, orientations in ((north, ("MY", "R0")), (south, ("R180", "MX"))):
        if [inst.getName() for inst in row] != [inst.getName() for inst in sorted(row, key=lambda inst: inst.getBBox().xMin())]:
            fail("macros do not stand in bank order from west to east")
        for position, inst in enumerate(row):
            paired = position % 2 == 1 or position + 1 < len(row)
            expected = orientations[position % 2] if paired else orientations[1]
            if inst.getOrient() != expected:
                fail(f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
        for position in range(0, len(row) - 1):
            gap = (row[position + 1].getBBox().xMin() - row[position].getBBox().xMax()) / dbu
            if position % 2 == 0 and abs(gap - channel) > 0.1 * channel:
                fail(f"channel between {row[position].getName()} and {row[position + 1].getName()} is {gap:.3f} um, expected {channel}")
            if position % 2 == 1 and not 0 <= gap < 1.0:
                fail(f"{row[position].getName()} and {row[position + 1].getName()} are not back to back ({gap:.3f} um apart)")

    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((inst.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    for row in (north, south):
        for position in range(0, len(row) - 1, 2):
            left, right = row[position].getBBox(), row[position + 1].getBBox()
            channel_box = odb.Rect(left.xMax(), left.yMin() - halo, right.xMin(), left.yMax() + halo)
            keepouts.append((f"channel of {row[position].getName()}", channel_box))
    return keepouts


def check_keepouts(block, dbu, keepouts):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for name, area in keepouts:
        inside = [inst.getName() for inst in cells if overlaps(inst.getBBox(), area)]
        if inside:
            fail(f"{len(inside)} cells inside the keep-out of {name}, such as {inside[0]}")
        for row in block.getRows():
            if overlaps(row.getBBox(), area):
                fail(f"row {row.getName()} runs into the keep-out of {name}")
                break


def check_pins(block, dbu, config):
    die = block.getDieArea()
    edges = interface_edges()
    seen = set()
    along = {"west": [], "east": [], "south": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net and net.getSigType() in ("POWER", "GROUND"):
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        seen.add(port)
        if port not in edges:
            fail(f"port {name} is not in the interface manual")
            continue
        expected, order = edges[port]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "north"
        if side != expected:
            fail(f"pin {name} is on the {side} edge, expected {expected}")
            continue
        if layer not in SIDE_LAYERS[side]:
            fail(f"pin {name} is on {layer}, expected one of {sorted(SIDE_LAYERS[side])}")
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}, above the signal layers")
        bit = re.search(r"\[(\d+)\]$", name)
        position = -box.yMin() if side in ("west", "east") else box.xMin()
        along[side].append((position, order, int(bit.group(1)) if bit else 0, name))
    for port in edges:
        if port not in seen:
            fail(f"port {port} of the interface manual is missing")
    for side, pins in along.items():
        pins.sort()
        for first, second in zip(pins, pins[1:]):
            if first[1:3] > second[1:3]:
                fail(f"pins {first[3]} and {second[3]} on the {side} edge are out of interface order")
                break

    if config.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, expected M7")
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, outside M1 to M7")
    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        layers = {box.getTechLayer().getName() for bterm in (net.getBTerms() if net else []) for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"M9"}:
            fail(f"supply {supply} has pins on {sorted(layers) or 'no layer'}, expected M9")


def driven_by_port(net, port, seen=None):
    """True when the net is the port's own net or hangs off it through buffers."""
    seen = seen or set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    enable_nets = {}
    scan_flops = 0
    off_enable = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"(DFF|ASYNC_DFF)", master):
            fail(f"flop {inst.getName()} ({master}) is not a scan flop")
        elif master.startswith("SDF"):
            scan_flops += 1
            net = inst.findITerm("SE").getNet()
            if net is None:
                off_enable.append(inst.getName())
                continue
            if net.getName() not in enable_nets:
                enable_nets[net.getName()] = driven_by_port(net, "scan_en")
            if not enable_nets[net.getName()]:
                off_enable.append(inst.getName())
            if inst.findITerm("SI").getNet() is None:
                fail(f"scan flop {inst.getName()} has SI open")
    print(f"{scan_flops} scan flops")
    if scan_flops == 0:
        fail("no scan flop in the design")
    if off_enable:
        fail(f"{len(off_enable)} scan flops have SE off scan_en, such as {off_enable[0]}")


def dont_use_patterns():
    text = (ROOT / "Makefile").read_text()
    match = re.search(r"^DONT_USE_CELLS\s*:=\s*(.+)$", text, re.MULTILINE)
    if match is None:
        fail("no DONT_USE_CELLS list in the Makefile")
        return []
    return match.group(1).split()


# The flow places scan flops and clock gates itself, and lists them as don't-use only to keep repair from sizing
# them. Every other don't-use master in the layout came from a repair.
def check_masters(block):
    patterns = [re.compile(fnmatch.translate(pattern)) for pattern in dont_use_patterns()]
    barred = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isFiller() or name.startswith(("SDF", "ICG")):
            continue
        if any(pattern.match(name) for pattern in patterns):
            barred.setdefault(name, []).append(inst.getName())
    for name, insts in sorted(barred.items()):
        fail(f"{len(insts)} cells of the don't-use master {name}, such as {insts[0]}")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def rows_box(block):
    boxes = [row.getBBox() for row in block.getRows()]
    return odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == io_type]


def check_spares(block, config):
    words = config.get("SPARE_MIX", "").split()
    expected = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    tie = config.get("SPARE_TIE")
    expected[tie] = expected.get(tie, 0) + 1

    # clusters by name
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(match.group(1), []).append(inst)
    cell_count = sum(len(cells) for cells in clusters.values())
    print(f"{len(clusters)} spare clusters, {cell_count} spare cells")
    if not clusters:
        fail("no spare cluster in the design")
        return clusters

    # contents
    for prefix, cells in sorted(clusters.items()):
        counts = {}
        for inst in cells:
            name = inst.getMaster().getName()
            counts[name] = counts.get(name, 0) + 1
        for master in sorted(set(expected) | set(counts)):
            if counts.get(master, 0) != expected.get(master, 0):
                fail(f"spare cluster {prefix} has {counts.get(master, 0)} of {master}, expected {expected.get(master, 0)}")

    # placement and connections
    problems = {}

    def note(kind, name):
        problems.setdefault(kind, []).append(name)

    for prefix, cells in sorted(clusters.items()):
        ties = [inst for inst in cells if inst.getMaster().getName() == tie]
        outputs = [iterm.getNet() for inst in ties for iterm in signal_iterms(inst, "OUTPUT")]
        tie_net = outputs[0] if outputs else None
        if tie_net is None:
            fail(f"spare cluster {prefix} has no tie net")
        for inst in cells:
            name = inst.getName()
            flop = is_flop(inst)
            if inst.getPlacementStatus() != "FIRM":
                note("are not FIXED", name)
            if not flop and not inst.isDoNotTouch():
                note("are not dont_touch", name)
            for iterm in signal_iterms(inst, "INPUT"):
                if flop and iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                    continue
                net = iterm.getNet()
                if tie_net is not None and (net is None or net.getName() != tie_net.getName()):
                    note("have an input off the tie net of their cluster", f"{name}/{iterm.getMTerm().getName()}")
            if flop:
                clock = inst.findITerm("CLK").getNet()
                if clock is None or not (driven_by_port(clock, "clk") or driven_by_port(clock, "reg_clk")):
                    note("are flops with CLK off clk and reg_clk", name)
                if inst.findITerm("SI").getNet() is None:
                    note("are flops with SI open", name)
            elif inst.getMaster().getName() != tie:
                if any(iterm.getNet() is not None for iterm in signal_iterms(inst, "OUTPUT")):
                    note("are gates with a connected output", name)
    for kind, names in problems.items():
        fail(f"{len(names)} spare cells {kind}, such as {names[0]}")
    return clusters


def cluster_centre(cells):
    boxes = [inst.getBBox() for inst in cells]
    return ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
            (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)


def check_spare_reach(block, dbu, config, clusters):
    limit = float(config["SPARE_REACH"]) + 1.0
    centres = [tuple(value / dbu for value in cluster_centre(cells)) for cells in clusters.values()]
    worst = (0.0, None, None)
    for row in block.getRows():
        box = row.getBBox()
        x0, x1 = box.xMin() / dbu, box.xMax() / dbu
        steps = max(1, math.ceil((x1 - x0) / SPARE_SAMPLE))
        for y in (box.yMin() / dbu, box.yMax() / dbu):
            offsets = [(cx, (cy - y) ** 2) for cx, cy in centres]
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                nearest = min((x - cx) ** 2 + dy2 for cx, dy2 in offsets)
                if nearest > worst[0]:
                    worst = (nearest, (x, y), row.getName())
    distance = math.sqrt(worst[0])
    x, y = worst[1]
    print(f"largest distance from a row point to a spare cluster {distance:.2f} um, at ({x:.3f}, {y:.3f}) in row {worst[2]}")
    if distance > limit:
        fail(f"row point ({x:.3f}, {y:.3f}) is {distance:.2f} um from the nearest spare cluster, more than {limit:.1f} um")


def check_spare_keepouts(block, dbu, config, clusters, keepouts):
    rows = rows_box(block)
    zone = round(float(config["SPARE_PORT_ZONE"]) * dbu)
    depth = round(float(config["SPARE_MOUTH_DEPTH"]) * dbu)
    halo = round(float(config["MACRO_ROW_HALO"]) * dbu)
    areas = [
        ("west port zone", odb.Rect(rows.xMin(), rows.yMin(), rows.xMin() + zone, rows.yMax())),
        ("east port zone", odb.Rect(rows.xMax() - zone, rows.yMin(), rows.xMax(), rows.yMax())),
        ("south port zone", odb.Rect(rows.xMin(), rows.yMin(), rows.xMax(), rows.yMin() + zone)),
    ]

    # channel mouths, between neighbours of one macro row
    macro_rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            key = next((y for y in macro_rows if abs(y - box.yMin()) <= dbu), box.yMin())
            macro_rows.setdefault(key, []).append(box)
    for boxes in macro_rows.values():
        boxes.sort(key=lambda box: box.xMin())
        for left, right in zip(boxes, boxes[1:]):
            if right.xMin() - left.xMax() < dbu:
                continue
            if left.yMin() + left.yMax() > rows.yMin() + rows.yMax():
                top = min(rows.yMax(), left.yMin())
                mouth = odb.Rect(left.xMax() - halo, top - depth, right.xMin() + halo, top)
            else:
                bottom = max(rows.yMin(), left.yMax())
                mouth = odb.Rect(left.xMax() - halo, bottom, right.xMin() + halo, bottom + depth)
            areas.append((f"mouth at {left.xMax() / dbu:.1f} um", mouth))

    for name, area in areas + [(f"keep-out of {name}", area) for name, area in keepouts]:
        inside = [inst.getName() for cells in clusters.values() for inst in cells if overlaps(inst.getBBox(), area)]
        if inside:
            fail(f"{len(inside)} spare cells in the {name}, such as {inside[0]}")
    above = [inst.getName() for cells in clusters.values() for inst in cells if inst.getBBox().yMax() > rows.yMax()]
    if above:
        fail(f"{len(above)} spare cells in the macro band, such as {above[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--move-macro", action="store_true", help="shift bank 0 by 10 um before checking")
    parser.add_argument("--drop-spare", action="store_true",
                        help="remove a spare cell from one cluster and move one of another into a port zone before checking")
    parser.add_argument("--dont-use", action="store_true",
                        help="make a buffer of the scan enable a don't-use delay cell before checking")
    flow_outline.add_arguments(parser)
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None:
        print(f"FAIL cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    config = flow_outline.read_config()

    if args.move_macro:
        bank = min((inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO), key=lambda inst: bank_index(inst.getName()))
        x, y = bank.getOrigin()
        bank.setPlacementStatus("PLACED")
        bank.setOrigin(x + 10 * dbu, y)
        bank.setPlacementStatus("FIRM")
        print(f"moved {bank.getName()} by 10 um to the east")

    if args.drop_spare:
        spares = sorted((inst for inst in block.getInsts() if SPARE_NAME.match(inst.getName())), key=lambda inst: inst.getName())
        first = next(inst for inst in spares if not is_flop(inst) and not inst.getName().endswith("_tie"))
        prefix = SPARE_NAME.match(first.getName()).group(1)
        moved = next(inst for inst in spares if SPARE_NAME.match(inst.getName()).group(1) != prefix)
        print(f"removed {first.getName()}")
        # odb refuses to destroy a dont_touch cell or to take it off a dont_touch net
        first.setDoNotTouch(False)
        for iterm in first.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(first)
        x0 = min(row.getBBox().xMin() for row in block.getRows())
        moved.setPlacementStatus("PLACED")
        moved.setLocation(x0 + dbu, moved.getLocation()[1])
        moved.setPlacementStatus("FIRM")
        print(f"moved {moved.getName()} to 1 um from the west end of the rows")

    if args.dont_use:
        enable = block.findBTerm("scan_en").getNet()
        loads = [iterm.getInst() for iterm in enable.getITerms() if iterm.isInputSignal()]
        buffer = next((inst for inst in loads if inst.getMaster().getName().startswith("BUF")), None)
        if buffer is None:
            print("FAIL no buffer on the scan enable to swap")
            return 1
        vt = buffer.getMaster().getName().rsplit("_", 1)[1]
        delay_cell = db.findMaster(f"HB1xp67_ASAP7_75t_{vt}")
        print(f"swapped {buffer.getName()} ({buffer.getMaster().getName()}) to {delay_cell.getName()}")
        buffer.swapMaster(delay_cell)

    check_outline(block, dbu, config, args)
    keepouts = check_macros(block, dbu, config)
    check_keepouts(block, dbu, keepouts)
    check_pins(block, dbu, config)
    check_scan(block)
    check_masters(block)
    clusters = check_spares(block, config)
    if clusters:
        check_spare_reach(block, dbu, config, clusters)
        check_spare_keepouts(block, dbu, config, clusters, keepouts)

    if failures:
        print(f"floorplan check failed: {len(failures)} problems")
        return 1
    print("floorplan check passed")
    return 0


sys.exit(main())
