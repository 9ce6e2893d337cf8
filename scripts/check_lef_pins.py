import argparse
import re
import sys

# The interface manual gives each port its edge, and the integration notes give the layers of each edge.
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

counts = {"passed": 0, "failed": 0}


def check(ok, name, detail=""):
    counts["passed" if ok else "failed"] += 1
    print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")


def manual_ports(path):
    """Ports of the manual's port table in table order, as (name, direction, width, edge)."""
    text = open(path).read()
    tap_width = re.search(r"``TW`` is .*?, (\d+) at", text)
    if tap_width is None:
        raise ValueError(f"{path}: the width of TW is not given")
    section = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if section is None:
        raise ValueError(f"{path}: no Ports section")
    rows = re.split(r"\n   \* - ", section.group(1))[1:]
    ports = []
    for row in rows[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ?", row)]
        if len(cells) != 6:
            raise ValueError(f"{path}: port row with {len(cells)} cells: {cells[0]}")
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [word.strip() for word in cells[1].split(",")]
        widths = [word.strip() for word in cells[2].split(",")]
        # one direction or width stands for every name of the row
        directions = directions * len(names) if len(directions) == 1 else directions
        widths = widths * len(names) if len(widths) == 1 else widths
        if not (len(names) == len(directions) == len(widths)):
            raise ValueError(f"{path}: port row {cells[0]} has {len(names)} names, {len(directions)} directions "
                             f"and {len(widths)} widths")
        for name, direction, width in zip(names, directions, widths):
            width = int(tap_width.group(1)) if width == "``TW``" else int(width)
            ports.append((name, direction, width, cells[4]))
    if not ports:
        raise ValueError(f"{path}: the port table is empty")
    return ports


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                obstructions[layer].append(tuple(map(float, found.groups())))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manual")
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        ports = manual_ports(args.manual)
        width, height, pins, obstructions = lef_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL reading the inputs: {error}")
        sys.exit(1)
    print(f"INFO {args.lef}: {width} x {height} um, {len(pins)} pins; {args.manual}: {len(ports)} ports")

    # pin names, direction, edge and layer of every bit
    expected = {}
    order = {"west": [], "east": [], "south": []}
    for name, direction, bits, edge in ports:
        names = [name] if bits == 1 else [f"{name}[{bit}]" for bit in range(bits)]
        for pin in names:
            expected[pin] = ("INPUT" if direction == "in" else "OUTPUT", edge)
            order.setdefault(edge, []).append(pin)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(expected) - set(signal))
    extra = sorted(set(signal) - set(expected))
    check(not missing and not extra, f"the {len(expected)} port bits of the manual are the LEF's signal pins",
          f"missing from the LEF {missing[:5]}, not in the manual {extra[:5]}")

    wrong = []
    placed = {"west": [], "east": [], "south": [], "north": []}
    for name, (direction, edge) in sorted(expected.items()):
        pin = signal.get(name)
        if pin is None:
            continue
        if pin["direction"] != direction:
            wrong.append(f"{name} is {pin['direction']}, the manual has {direction}")
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        found = edge_of(shape, width, height)
        if found != edge:
            wrong.append(f"{name} is on the {found or 'no single'} edge, the manual has {edge}")
        elif shape[0] not in EDGE_LAYERS.get(edge, set()):
            wrong.append(f"{name} is on {shape[0]}, the {edge} edge takes {sorted(EDGE_LAYERS.get(edge, []))}")
        if found in placed:
            centre = (shape[1] + shape[3]) / 2 if found in ("south", "north") else (shape[2] + shape[4]) / 2
            placed[found].append((centre, name))
    for problem in wrong[:20]:
        print(f"  {problem}")
    check(not wrong, "every pin has the manual's direction and edge and a layer of its edge",
          f"{len(wrong)} differences")

    # interface order: north to south on the side edges, west to east on the south edge
    for edge in ("west", "east", "south"):
        along = sorted(placed[edge], reverse=edge != "south")
        names = [name for _, name in along]
        wanted = [name for name in order.get(edge, []) if name in names]
        index = next((i for i, pair in enumerate(zip(names, wanted)) if pair[0] != pair[1]), None)
        check(names == wanted, f"{edge} edge pins in interface order",
              f"first out of order at position {index}: {names[index] if index is not None else ''}")

    # supplies
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        ok = pin is not None and pin["use"] == use and pin["shapes"] and all(
            shape[0] == SUPPLY_LAYER for shape in pin["shapes"])
        check(ok, f"{name} is a {use} pin on {SUPPLY_LAYER}",
              "missing" if pin is None else f"use {pin['use']}, layers {sorted({s[0] for s in pin['shapes']})}")

    # obstructions: the whole block up to M7, above it only where the block has metal
    area = width * height
    for layer in OBSTRUCTED_LAYERS:
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        check(covered >= 0.99 * area, f"{layer} obstructed over the block", f"{covered / area:.1%} covered")
    for layer in ("M8", "M9"):
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        check(covered < 0.5 * area, f"{layer} left open between the block's own shapes",
              f"{covered / area:.1%} obstructed")

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


main()
